# Placement regions

source [file join [file dirname [info script]] geometry.tcl]

# Fence the cells whose names match into a box, given in um
proc fence {block dbu name pattern box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Region %s: %d cells in (%.1f, %.1f) to (%.1f, %.1f)" $name $count $x0 $y0 $x1 $y1]
}

lassign $column_box column_x0 - column_x1 -
lassign $keepout_box keepout_x0
set halo 2.0

# Row ingress in the north part of the control column, under the row_ pins
fence $block $dbu ingress {^u_row_ingress/} \
  [list [expr {$column_x0 + $halo}] $north_y [expr {$column_x1 - $halo}] [expr {$die_height - $edge}]]

# AXI block in the south part, between lane 0 and the keep-out, over the s_axi_ pins
# The area above the keep-out stays free for the clock root buffers.
fence $block $dbu axi {^(u_axi_lite_slave|u_control_regs)/} \
  [list [expr {$column_x0 + $halo}] $edge [expr {$keepout_x0 - $halo}] [expr {$south_y + $lane_height}]]

# Decision queue at the east end of the spine, beside the gate_ pins
# gate_ready enables every queue register in the cycle it arrives, after a 330 ps input budget,
# so the queue and its output register are kept within 160 um of the pins.
fence $block $dbu queue {^u_decision/(store_|gate_)} \
  [list [expr {$die_width - $edge - 160}] [expr {$south_y + $lane_height}] [expr {$die_width - $edge}] $north_y]
