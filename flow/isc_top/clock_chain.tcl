# Chains of clock buffers, for the balance step after the trees and the ECO's clock trim

# Put count buffers of master between net and the given input pins, at (x, y) or, with no place
# given, at the first load's pin. Each buffer is named prefix_N, with underscores added until the
# name is free, and drives a net of its name with _net added. Returns the net that drives the
# loads.
proc buffer_chain {net loads count prefix master {x ""} {y ""}} {
  set block [ord::get_db_block]
  if {$x eq ""} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
      set box [[[lindex $loads 0] getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
  }
  foreach term $loads {
    $term disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_$index"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach term $loads {
    $term connect $net
  }
  return $net
}
