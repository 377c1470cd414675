# Top floorplan size

set here [file dirname [info script]]
source [file join $here .. scripts scan_swap.tcl]
source [file join $here geometry.tcl]

puts "Lane [format %.3f $lane_width] x [format %.3f $lane_height] um, [llength $lanes] instances"
puts "Spine: $spine_wires wires per half over [format %.2f $spine_tracks_per_um] M4 and M6 tracks per um at 50%,\
  [format %.3f $spine_height] um"
puts "Die width: 4.5 x [format %.3f $lane_width] + 3 x $channel + 1.5 x ($keepout_half + $clearance) + 1.5 x $edge\
  = [format %.3f $die_width] um"
puts "Die height: 2 x $edge + 2 x [format %.3f $lane_height] + [format %.3f $spine_height] = [format %.3f $die_height] um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $core_box
