# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] == 0} {
  error "scan stitch: [llength $flops] scan flops and $chain_count chains"
}

# Give each chain an equal slice of the flops from west to east. Within a slice the chain runs
# in 10 um columns, starting at the column nearest its scan_in pin and turning at the ends.
set column_width [expr {10 * $dbu}]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set slice [lrange $flops $first $last]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set start_x [pin_x $scan_in]

  # Sort the slice into columns, nearest the scan_in pin first
  set columns [dict create]
  foreach flop $slice {
    dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
  }
  set order [lsort -real -index 1 [lmap column [dict keys $columns] {
    list $column [expr {abs(($column + 0.5) * $column_width - $start_x)}]
  }]]

  # Walk the columns north to south and back
  set chain_flops {}
  set down 1
  foreach entry $order {
    set column [dict get $columns [lindex $entry 0]]
    lappend chain_flops {*}[lsort -integer -index 1 {*}[expr {$down ? "-decreasing" : "-increasing"}] $column]
    set down [expr {!$down}]
  }

  # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $chain_flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # Drop the tie cell that held scan_out low in the RTL
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set drivers [lmap term [$old getITerms] {$term getInst}]
    if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "Scan stitch: chain $chain has [llength $chain_flops] flops"
}

# Buffer every port now that the scan ports drive and load the chains
estimate_parasitics -placement
buffer_ports

# Connect the supplies of the new buffers
global_connect

# Build the scan enable tree on the placed flops
source [file join [file dirname [info script]] scan_enable_tree.tcl]
