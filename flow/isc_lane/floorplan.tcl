# Lane floorplan size

# Swap in the scan flops first, so that the core is sized for them
set here [file dirname [info script]]
source [file join $here .. scripts scan_swap.tcl]
source [file join $here geometry.tcl]

# Sum the cell and SRAM areas of the scan netlist
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Estimate the taps
# Rows above the SRAMs get an endcap at each end and, in the platform's checkerboard at 25 um,
# a tap every 50 um. Rows in the five channels get only their endcaps.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set channel_rows [expr {int(($sram_height + $::env(MACRO_ROWS_HALO_Y)) / $row_height)}]
set taps_per_row [expr {2 + $core_width / 50.0}]

# Size the core height to the target utilization, counting the taps that height brings
set utilization 0.54
set core_height [expr {$sram_height * 2}]
for {set pass 0} {$pass < 3} {incr pass} {
  set upper_rows [expr {int($core_height / $row_height) - $channel_rows}]
  set tap_count [expr {round($upper_rows * $taps_per_row + $channel_rows * 2 * [llength $pairs])}]
  set total_area [expr {$cell_area + $sram_area + $tap_count * $tap_area}]
  set core_height [snap_up [expr {$total_area / $utilization / $core_width}] $row_height]
}

# Set the die and core outlines for the floorplan step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the size
puts [format "Lane cells %.1f um2, SRAMs %.1f um2, about %d taps" $cell_area $sram_area $tap_count]
puts [format "Lane core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * $total_area / $core_width / $core_height}] $die_width $die_height]
