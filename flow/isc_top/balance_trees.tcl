# Clock tree balance between the top and the lanes

# The flow sources this file inside a procedure, so what the procedures share is global.
set block [ord::get_db_block]
set ::chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Mean of the lane view's earliest and latest register arrival behind its clock pin, in ps
proc lane_insertion {lib_file} {
  set text [read [set stream [open $lib_file]]][close $stream]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^0-9\]*(\[0-9.\]+)" $text -> time]} {
      error "balance: no $type in $lib_file"
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Mean clock arrival at the lanes' registers, from the arrival at their pins, in ps
proc lane_arrival {corner insertion} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "isc_lane"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk $corner]} {
      error "balance: no clk arrival at [$inst getName]/clk at $corner"
    }
    lappend times [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] + $insertion}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Put a chain of count buffers between net and the given input pins
source [file join [file dirname [info script]] clock_chain.tcl]
proc delay_chain {net loads count prefix} {
  buffer_chain $net $loads $count $prefix $::chain_master
}

# Grow a chain ahead of loads until gap, a proc giving the remaining delay in ps, is within half
# a buffer. Every gap is the sum of the SS and FF gaps: a chain of buffers is about twice as fast
# at FF as at SS, while the wires that it balances are not, so a chain sized at SS alone left the
# lane pins 9 ps apart at SS and 59 ps at FF (trial of run 20). Sized on the sum, the two corners
# miss by about the same amount in opposite directions. The first buffer drives the old load's wire and the rest drive their neighbours, so the
# chain is grown in rounds, each sized by the mean delay of the buffers added so far.
proc input_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}
proc balance {label net loads prefix gap} {
  estimate_parasitics -placement
  set before [$gap]
  puts [format "Balance %s: %.1f ps to add, SS and FF summed" $label $before]
  if {$before < 10} {
    return
  }
  set net [delay_chain $net $loads 1 $prefix]
  set added 1
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set left [$gap]
    set step [expr {($before - $left) / $added}]
    if {$step <= 1} {
      error "balance: a buffer adds [format %.1f $step] ps to $label"
    }
    set count [expr {int(round($left / $step))}]
    if {$count == 0} {
      break
    }
    if {$count > 0} {
      set net [delay_chain $net [input_loads $net] $count $prefix]
      incr added $count
      continue
    }
    # Take back the last buffers of an overshooting chain, the first too if need be
    # The first buffer also drives the old load's wire, so it can add more than the whole gap
    # (run 20: one buffer for 14.1 ps left u_lane3's pin 42.2 ps past its target).
    for {set index 0} {$index < -$count && $added > 0} {incr index} {
      set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
      set input [[$driver findITerm A] getNet]
      foreach term [input_loads $net] {
        $term disconnect
        $term connect $input
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
      incr added -1
    }
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  puts [format "Balance %s: %d buffers, %.1f ps left" $label $added [$gap]]
}

# The lane's mean register arrival behind its clock pin, measured on its routed database by the
# abstract stage; 'view' there (views of the placed lane, in continuous integration) means the
# Liberty view's midpoint. Run 20 used the midpoint, 236.4 ps at SS against a mean of 268.7 ps.
proc lane_mean_insertion {file lib_file corner} {
  set text [string trim [read [set stream [open $file]]][close $stream]]
  if {$text eq "$corner view"} {
    return [lane_insertion $lib_file]
  }
  if {![regexp "^$corner (\[0-9.\]+)\$" $text -> value] || $value <= 0} {
    error "balance: no $corner insertion in $file ('$text')"
  }
  return $value
}
set ::slow_insertion [lane_mean_insertion $::env(LANE_INSERTION_SLOW) $::env(LANE_LIB_SLOW) slow]
set ::fast_insertion [lane_mean_insertion $::env(LANE_INSERTION_FAST) $::env(LANE_LIB_FAST) fast]
puts [format "Lane insertion delay: %.1f ps slow, %.1f ps fast (views' midpoints %.1f and %.1f ps)" \
  $::slow_insertion $::fast_insertion [lane_insertion $::env(LANE_LIB_SLOW)] [lane_insertion $::env(LANE_LIB_FAST)]]

# Take out the tree builder's own delay buffers
# It sizes them from its own model of a buffer's delay, which is far too small on this kit, so
# they add nanoseconds rather than the lanes' insertion delay. Each one's loads go to its input net.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Balance: $removed delay buffers of the tree builder removed"

# Put far leaves on a branch of their own
# The tree builder's sink clustering can give a leaf to a last-level branch hundreds of microns
# away, and its wire repair then strings buffers along that wire. On run 16 the row ingress at
# the north end of the control column (x 278 to 357 um, y 228 to 232 um) hung on branches at
# x 610 to 658 um behind two to four wire buffers: 850 to 955 ps at SS, against 650 to 725 ps
# for 93% of the top's registers. Hung straight on the nearest last-level branch instead, 27
# leaves loaded that one buffer and still came 830 ps late. So the leaves that a wire buffer
# drives are grouped by their nearest last-level branch, and each group gets a buffer of its
# own at its centre, driven from that branch's input net: a sibling of the branch. Buffers left
# without loads go.
proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set last_level 0
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_\d+_clk_regs$} [$inst getName] -> level]} {
    dict lappend branches $level $inst
    set last_level [expr {max($last_level, $level)}]
  }
}
if {$last_level == 0} {
  error "balance: no branch buffers of the clk_regs tree"
}
set branches [dict get $branches $last_level]
set groups {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    continue
  }
  set source [driver_inst [[$inst findITerm A] getNet]]
  # The wire repair names its buffers wire* or max_length* (run 21: input_data[122] to [127]
  # 86 ps after the mean at SS behind max_length17223, which this step did not see).
  if {$source eq "NULL" || ![regexp {^(wire|max_length)} [$source getName]]} {
    continue
  }
  set nearest [lindex [lsort -integer -index 1 [lmap branch $branches {
    list $branch [distance $branch $inst]
  }]] 0 0]
  dict lappend groups [$nearest getName] $inst
}
set rehomed 0
set index 0
dict for {name leaves} $groups {
  set branch [$block findInst $name]
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set sibling [odb::dbInst_create $block [$branch getMaster] "clkbuf_far_${index}_clk_regs"]
  $sibling setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
  $sibling setPlacementStatus PLACED
  [$sibling findITerm A] connect [[$branch findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_far_${index}_clk_regs"]
  $net setSigType CLOCK
  [$sibling findITerm Y] connect $net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
    incr rehomed
  }
  incr index
}
set pruned 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![regexp {^(wire|max_length|clkbuf_\d+_)} [$inst getName]]} {
      continue
    }
    if {[llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
    set again 1
  }
}
puts "Balance: $rehomed far leaves put on $index new level-$last_level branches, $pruned buffers left\
  without loads removed"

# Balance the lanes' clock pins against each other
# The tree builder's macro tree reached the lanes' clock pins up to 144 ps apart at SS in run 19
# (lanes 2 and 6 early, lanes 0 and 4 late), which flat timing saw as skew between the lanes'
# registers. Every lane but the latest gets a chain ahead of its clock pin, sized to the latest
# pin's arrival.
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    error "balance: no clk arrival at $pin_name at $corner"
  }
  sta::time_sta_ui [dict get $arrival clk $corner]
}
proc pin_arrival_sum {pin_name} {
  expr {[pin_arrival $pin_name slow] + [pin_arrival $pin_name fast]}
}
set lane_names [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "isc_lane" ? [$inst getName] : [continue]}
}]]
# Every lane first gets one buffer at its pin, so that the routed top's ECO (eco_clock_trim.tcl)
# can trim each lane's chain on extracted parasitics by changing only the chain's own short nets.
# In run 20 the pins of lanes 0 and 4, behind one long wire and no chain, came 119.9 ps before
# those of lanes 2 and 6 after routing, where the placement estimate had them 42 ps apart.
foreach name $lane_names {
  set term [[$block findInst $name] findITerm clk]
  delay_chain [$term getNet] [list $term] 1 ${name}_clk_balance
}
estimate_parasitics -placement
# Run twice, since a chain also loads the branch that drives its neighbours. The target is fixed
# for a pass, so that an overshoot shows as a negative gap rather than as a new latest pin.
foreach pass {1 2} {
  estimate_parasitics -placement
  set ::latest_lane_pin [tcl::mathfunc::max {*}[lmap name $lane_names {pin_arrival_sum $name/clk}]]
  foreach name $lane_names {
    proc lane_pin_gap_$name {} "expr {\$::latest_lane_pin - \[pin_arrival_sum $name/clk\]}"
    set term [[$block findInst $name] findITerm clk]
    balance "$name clock pin" [$term getNet] [list $term] ${name}_clk_balance lane_pin_gap_$name
  }
}
foreach corner {slow fast} {
  set times [lmap name $lane_names {pin_arrival $name/clk $corner}]
  puts [format "Lane clock pins at %s: %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}

# Register tree of clk, behind the buffer that drives clk_regs
proc clk_gap {} {
  expr {[lane_arrival slow $::slow_insertion] - [mean_clock_arrival clk slow] +
    [lane_arrival fast $::fast_insertion] - [mean_clock_arrival clk fast]}
}
set regs [$block findNet clk_regs]
if {$regs eq "NULL"} {
  error "balance: the tree builder made no clk_regs net"
}
set root [lmap term [$regs getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
set input [[lindex $root 0] findITerm A]
balance "clk registers" [$input getNet] [list $input] clk_balance clk_gap

# aclk tree, behind its port
# It is balanced against the clk registers that exchange data with the aclk registers, in
# either direction, rather than against all of them.
proc sequential {inst} {
  regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}

# Registers reached from a register's pins through logic, backwards from its inputs or forwards
# from its outputs
proc cone {start forward} {
  set found {}
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND CLOCK} || [$term isClocked]} {
        continue
      }
      if {$forward ? ![$term isOutputSignal] : ![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set next [$other getInst]
        if {[dict exists $seen [$next getName]] || [[$next getMaster] isBlock]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[sequential $next]} {
          lappend found [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc exchange_registers {} {
  lassign [::clock_arrival::measure aclk] name aclk_pins means
  set found {}
  foreach pin [dict keys $aclk_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach name [concat [cone $inst 0] [cone $inst 1]] {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}
set ::exchange [exchange_registers]
proc exchange_arrival {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[[sta::sta_to_db_inst [$pin instance]] getName] in $::exchange} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {[llength $times] == 0} {
    error "balance: no clk register exchanges data with the aclk registers"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
puts "Balance: [llength $::exchange] registers exchange data with the aclk registers"
# The aclk chain is sized at SS alone: its crossings to clk are setup-critical at SS, while hold
# at FF is left to the hold repair (run 20, sized on both corners: aclk 27 ps behind its partners
# at SS and -10.6 ps of setup on req_index to the control registers after the trees).
proc aclk_gap {} {
  expr {2 * ([exchange_arrival slow] - [mean_clock_arrival aclk slow])}
}
set port_net [[$block findBTerm s_axi_aclk] getNet]
set loads [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
balance "aclk registers" $port_net $loads aclk_balance aclk_gap

# Report the balance at both corners
foreach corner {slow fast} {
  set insertion [expr {$corner eq "slow" ? $::slow_insertion : $::fast_insertion}]
  puts [format "Mean clock arrival at %s: lanes' registers %.1f ps, top's clk registers %.1f ps,\
    clk registers that exchange with aclk %.1f ps, aclk registers %.1f ps" $corner \
    [lane_arrival $corner $insertion] [mean_clock_arrival clk $corner] [exchange_arrival $corner] \
    [mean_clock_arrival aclk $corner]]
}

# Report the spread of the top's register arrivals at slow
lassign [::clock_arrival::measure clk] name pins means
set times [lsort -real [lmap {pin corners} $pins {expr {[sta::time_sta_ui [dict get $corners slow]]}}]]
puts [format "Top clk registers at slow: %d, earliest %.1f ps, latest %.1f ps" [llength $times] \
  [lindex $times 0] [lindex $times end]]
