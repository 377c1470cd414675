# Lane pin placement

source [file join [file dirname [info script]] geometry.tcl]

# Read the edges
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu)}]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pair_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_group {names from to north} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Configuration bus over the weight banks
set weight_end [expr {$pair_x + $pair_width}]
place_group [ports {cfg_valid cfg_addr[*] cfg_data[*]}] $pair_x $weight_end $north

# Crop bus over the image banks, up to the clock group
place_group [ports {crop_valid crop_take crop_start crop_event[*] crop_word[*]}] \
  [expr {$pair_x + $pair_pitch}] [expr {$center - 2.0}] $north

# Clock at the middle of the edge, so the lane tree grows from its centre, with reset and test
place_group [ports {scan_in[*] test_mode rst_n}] [expr {$center - 2.0}] [expr {$center - 0.5}] $north
place_pin -pin_name clk -layer M5 -location [list $center $north] -pin_size {0.024 0.192} \
  -force_to_die_boundary
place_group [ports {scan_en scan_out[*]}] [expr {$center + 0.5}] [expr {$center + 2.0}] $north

# Result bus and status over the feature banks
place_group [ports {res_ready res_valid res_event[*] res_score[*] lane_idle}] \
  [expr {$center + 2.0}] [expr {$pair_x + $core_width}] $north

# Check that no pin was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place on the north edge"
  }
}
