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

# Give each chain an equal slice of the clk flops from west to east, so that it stays near its
# lane, and walk each slice in 10 um columns, turning at the ends.
set column_width [expr {10 * $dbu}]
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set total [llength $clk_flops]
set slices [dict create]
foreach chain $order position [lsearch -all $order *] {
  set slice [lrange $clk_flops [expr {$position * $total / $chain_count}] \
    [expr {($position + 1) * $total / $chain_count - 1}]]
  set columns [dict create]
  foreach flop $slice {
    dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
  }
  set walk {}
  set down 1
  foreach column [lsort -integer [dict keys $columns]] {
    lappend walk {*}[lsort -integer -index 1 {*}[expr {$down ? "-decreasing" : "-increasing"}] \
      [dict get $columns $column]]
    set down [expr {!$down}]
  }
  dict set slices $chain $walk
}

# The s_axi_aclk flops end the chain whose scan_out pin is nearest them, behind a lockup latch on
# clk. The latch is transparent while clk is low, so the first s_axi_aclk flop after it sees the
# data half a cycle late, whatever the skew between the two trees.
set axi_flops [dict get $flops s_axi_aclk]
set axi_x [expr {[tcl::mathop::+ 0 {*}[lmap flop $axi_flops {lindex $flop 0}]] / max(1, [llength $axi_flops])}]
set axi_chain [lindex [lsort -integer -index 1 [lmap chain $order {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  list $chain [expr {abs([lindex [centre $box] 0] - $axi_x)}]
}]] 0 0]
set axi_walk [lsort -integer -index 1 [lsort -integer -index 0 $axi_flops]]

# Connect each chain after its lane: the lane's scan_out, the top's flops QN to SI, and scan_out
# The RTL joins scan_in to the lane and the lane to scan_out, so every lane pin keeps its driver
# and only the top's own flops and its scan_out ports change here.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
foreach chain $order {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set lane [$block findInst [lindex $lanes [expr {$chain / 2}]]]
  set lane_out [$lane findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set net [$lane_out getNet]
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$scan_out getName]] < 0} {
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
    set first [lindex $axi_walk 0 2]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set box [$first getBBox]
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
