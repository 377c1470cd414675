# Top scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_net {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: clock of net [$net getName] reaches no port"
}

# Collect the scan flops by clock, and the lanes by name
set flops [dict create clk {} s_axi_aclk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
      error "scan stitch: flop [$inst getName] is clocked from port $port"
    }
    dict lappend flops $port [list {*}[centre [$inst getBBox]] $inst]
  }
}
set lanes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "isc_lane" ? [$inst getName] : [continue]}
}]]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != 2 * [llength $lanes] || [llength [dict get $flops clk]] == 0} {
  error "scan stitch: $chain_count chains for [llength $lanes] lanes"
}

# Order the chains by the x of their lane
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lane [$block findInst [lindex $lanes [expr {$chain / 2}]]]
  lappend order [list $chain [lindex [centre [$lane getBBox]] 0]]
}
set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]

# Give each clk flop to the lane whose scan_out pins are nearest, nearest pairs first, with at most
# 1.6 times an equal share a lane, and deal each lane's flops to its two chains in turn. Equal
# slices from west to east put the chains of the east lanes on flops 400 um away, since most of
# the top's flops sit in and beside the control column (trial of run 20: -771 ps at SS from
# u_lane7/scan_out to a u_decision SI pin).
set clk_flops [dict get $flops clk]
set capacity [expr {int(ceil(1.6 * [llength $clk_flops] / [llength $lanes]))}]
set pin_location [dict create]
foreach chain $order {
  set lane [$block findInst [lindex $lanes [expr {$chain / 2}]]]
  lassign [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getAvgXY] found x y
  if {!$found} {
    error "scan stitch: [$lane getName] scan_out\[[expr {$chain % 2}]\] has no location"
  }
  dict set pin_location $chain [list $x $y]
}
set pairs {}
foreach flop $clk_flops index [lsearch -all $clk_flops *] {
  lassign $flop fx fy
  foreach lane_index [lsearch -all $lanes *] {
    lassign [dict get $pin_location [expr {2 * $lane_index}]] px py
    lappend pairs [list [expr {abs($fx - $px) + abs($fy - $py)}] $index $lane_index]
  }
}
set taken [dict create]
set members [dict create]
foreach chain $order {
  dict set members $chain {}
}
set lane_count [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance index lane_index
  if {[dict exists $taken $index] || ([dict exists $lane_count $lane_index] &&
      [dict get $lane_count $lane_index] >= $capacity)} {
    continue
  }
  dict set taken $index 1
  dict incr lane_count $lane_index
  set chain [expr {2 * $lane_index + [dict get $lane_count $lane_index] % 2}]
  dict lappend members $chain [lindex $clk_flops $index]
}
if {[dict size $taken] != [llength $clk_flops]} {
  error "scan stitch: [dict size $taken] of [llength $clk_flops] clk flops given to a chain"
}

# Walk each chain's flops in 10 um columns, turning at the ends, from the column nearest its pin
set column_width [expr {10 * $dbu}]
set slices [dict create]
foreach chain $order {
  set columns [dict create]
  foreach flop [dict get $members $chain] {
    dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
  }
  if {[dict size $columns] == 0} {
    dict set slices $chain {}
    continue
  }
  set lane_x [lindex [dict get $pin_location $chain] 0]
  set keys [lsort -integer [dict keys $columns]]
  set west [expr {[lindex $keys 0] * $column_width}]
  set east [expr {[lindex $keys end] * $column_width}]
  set direction [expr {abs($lane_x - $west) <= abs($lane_x - $east) ? "-increasing" : "-decreasing"}]
  set walk {}
  set down 1
  foreach column [lsort -integer $direction [dict keys $columns]] {
    lappend walk {*}[lsort -integer -index 1 {*}[expr {$down ? "-decreasing" : "-increasing"}] \
      [dict get $columns $column]]
    set down [expr {!$down}]
  }
  dict set slices $chain $walk
}

# The s_axi_aclk flops end the chain whose clk flops end nearest them, behind a lockup latch on
# clk. The latch is transparent while clk is low, so the first s_axi_aclk flop after it sees the
# data half a cycle late, whatever the skew between the two trees.
set axi_flops [dict get $flops s_axi_aclk]
set axi_x [expr {[tcl::mathop::+ 0 {*}[lmap flop $axi_flops {lindex $flop 0}]] / max(1, [llength $axi_flops])}]
set axi_y [expr {[tcl::mathop::+ 0 {*}[lmap flop $axi_flops {lindex $flop 1}]] / max(1, [llength $axi_flops])}]
set axi_chain [lindex [lsort -integer -index 1 [lmap chain $order {
  if {[llength [dict get $slices $chain]] == 0} {
    continue
  }
  lassign [lindex [dict get $slices $chain] end] last_x last_y
  list $chain [expr {abs($last_x - $axi_x) + abs($last_y - $axi_y)}]
}]] 0 0]
lassign [lindex [dict get $slices $axi_chain] end] last_x last_y
set axi_walk [lsort -integer -index 1 [lsort -integer -index 0 $axi_flops]]
if {abs([lindex $axi_walk end 0] - $last_x) < abs([lindex $axi_walk 0 0] - $last_x)} {
  set axi_walk [lreverse $axi_walk]
}

# Connect each chain after its lane: the lane's scan_out, the top's flops QN to SI, and scan_out
# The RTL joins scan_in to the lane and the lane to scan_out, so every lane pin keeps its driver
# and only the top's own flops and its scan_out ports change here.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
foreach chain $order {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set lane [$block findInst [lindex $lanes [expr {$chain / 2}]]]
  set lane_out [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
  # Take out the buffers that timing-driven placement put between the lane's scan_out and the port
  # They follow the old route to the port, so the chain would run to the south edge and back.
  set net [$lane_out getNet]
  set depth 0
  while {$net ne "NULL" && [$scan_out getNet] ne $net && $depth < 32} {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set output [[$buffer findITerm Y] getNet]
    foreach term [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] {
      $term disconnect
      $term connect $net
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr depth
  }
  if {$net eq "NULL" || [$scan_out getNet] ne $net} {
    error "scan stitch: [$lane getName] scan_out\[[expr {$chain % 2}]\] does not drive [$scan_out getName]"
  }
  $scan_out disconnect
  set length 0
  set latches 0
  foreach flop [dict get $slices $chain] {
    [[lindex $flop 2] findITerm SI] connect $net
    set net [signal_net $block [[lindex $flop 2] findITerm QN] "[[lindex $flop 2] getName]_scan"]
    incr length
  }
  if {$chain == $axi_chain && [llength $axi_walk] > 0} {
    set previous [lindex [dict get $slices $chain] end 2]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set box [$previous getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_$chain"]
    [$latch findITerm Q] connect $net
    incr latches
    foreach flop $axi_walk {
      [[lindex $flop 2] findITerm SI] connect $net
      set net [signal_net $block [[lindex $flop 2] findITerm QN] "[[lindex $flop 2] getName]_scan"]
      incr length
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    error "scan stitch: [$net getName] before [$scan_out getName] already drives a port"
  }
  $scan_out connect $net
  puts "Scan stitch: chain $chain runs [$lane getName] chain [expr {$chain % 2}], then $length top flops\
    and $latches lockup latch"
}

# Buffer every port now that the scan ports drive and load the chains
estimate_parasitics -placement
buffer_ports

# Connect the supplies of the new cells
global_connect
