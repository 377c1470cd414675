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
  return $group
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
set queue [fence $block $dbu queue {^u_decision/(store_|gate_)} \
  [list [expr {$die_width - $edge - 160}] [expr {$south_y + $lane_height}] [expr {$die_width - $edge}] $north_y]]

# The logic between gate_ready and the queue registers joins them
# Left free, global placement put it with the rest of u_decision, some 170 um west of the pin
# (run 16's clock-tree trial: -108.9 ps at SS on gate_ready -> gate_time[26], 75 ps of it in
# the wire from the pin). Every combinational cell of u_decision in the port's fanout, up to
# the registers, goes into the queue's fence.
proc forward_logic {net prefix} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || ![string match $prefix $name] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set seen $name 1
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}
set cone [forward_logic [[$block findBTerm gate_ready] getNet] u_decision/*]
foreach inst $cone {
  if {[$inst getGroup] eq "NULL"} {
    $queue addInst $inst
  }
}
puts "Region queue: [llength $cone] cells of the gate_ready fanout added"
