# Lane SRAM placement

source [file join [file dirname [info script]] geometry.tcl]

# Read the core's south-west corner
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Place each pair flush with the south edge, the west bank mirrored (MY) so that its pins
# face east and the east bank upright so that its pins face west
set x $core_x
foreach pair $pairs {
  lassign $pair kind west_bank east_bank
  set west [dict get $banks $kind $west_bank]
  set east [dict get $banks $kind $east_bank]
  set east_x [expr {$x + $sram_width + $channel}]
  puts [format "Place %s bank %d at (%.3f, %.3f) MY, bank %d at (%.3f, %.3f) R0" \
    $kind $west_bank $x $core_y $east_bank $east_x $core_y]
  place_macro -macro_name [$west getName] -location [list $x $core_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $core_y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  set x [expr {$x + $pair_pitch}]
}
