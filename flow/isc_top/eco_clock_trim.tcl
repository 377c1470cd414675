# Clock trim on the routed top, on extracted parasitics, ahead of the ECO's repairs

# The trees are balanced after clock tree synthesis on placement estimates, whose wires are far
# slower than the routed ones: in run 20 the pins of lanes 0 and 4, driven over one long wire
# and no chain, came 119.9 ps (SS) before those of lanes 2 and 6, behind eight chain buffers,
# where the estimate had put them 42 ps apart. Here each lane's chain is trimmed to bring the
# mean arrival at its registers (clock pin plus the lane's own mean insertion) to the mean at the
# top's registers. The edits touch the clock nets at the lanes' pins only; the extracted
# parasitics are read again afterwards, so that every net that kept its wires is timed on them.

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
set block [ord::get_db_block]
set ::trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
source [file join [file dirname [info script]] clock_chain.tcl]

# Mean insertion behind a lane's clock pin, from the lane's own routed database
proc trim_insertion {file corner} {
  set text [string trim [read [set stream [open $file]]][close $stream]]
  if {![regexp "^$corner (\[0-9.\]+)\$" $text -> value] || $value <= 0} {
    error "clock trim: no $corner insertion in $file ('$text')"
  }
  return $value
}
set insertion [dict create slow [trim_insertion $::env(LANE_INSERTION_SLOW) slow] \
  fast [trim_insertion $::env(LANE_INSERTION_FAST) fast]]

proc trim_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    error "clock trim: no clk arrival at $pin_name at $corner"
  }
  sta::time_sta_ui [dict get $arrival clk $corner]
}
proc trim_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}
proc trim_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set top [dict create]
foreach corner {slow fast} {
  dict set top $corner [mean_clock_arrival clk $corner]
}
puts [format "Clock trim: top clk registers at %.1f ps (SS) and %.1f ps (FF); lane insertion %.1f and %.1f ps" \
  [dict get $top slow] [dict get $top fast] [dict get $insertion slow] [dict get $insertion fast]]

# Delay of a chain buffer that drives another, SS and FF summed
set delays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_lane\d+_clk_balance} $name]} {
    continue
  }
  set loads [trim_loads [[$inst findITerm Y] getNet]]
  if {[llength $loads] != 1 || ![regexp {_clk_balance} [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  lappend delays [expr {[trim_arrival $name/Y slow] - [trim_arrival $name/A slow] +
    [trim_arrival $name/Y fast] - [trim_arrival $name/A fast]}]
}
if {[llength $delays] == 0} {
  error "clock trim: no lane chain buffer drives another"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts [format "Clock trim: a chain buffer adds %.1f ps, SS and FF summed (%d buffers)" $step [llength $delays]]

# Chain buffers of a lane, from its clock pin backwards
proc lane_chain {lane} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $lane] findITerm clk] getNet]
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq "NULL" || ![string match ${lane}_clk_balance* [$driver getName]] ||
        [llength [trim_loads $net]] != 1} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Lane chains
set lane_names [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "isc_lane" ? [$inst getName] : [continue]}
}]]
set plan {}
foreach lane $lane_names {
  set gap 0
  set offsets {}
  foreach corner {slow fast} {
    set mean [expr {[trim_arrival $lane/clk $corner] + [dict get $insertion $corner]}]
    lappend offsets [expr {$mean - [dict get $top $corner]}]
    set gap [expr {$gap + [dict get $top $corner] - $mean}]
  }
  set chain [lane_chain $lane]
  set count [expr {int(round($gap / $step))}]
  # A chain keeps one buffer, so that no net but its own short ones changes
  if {$count < 0} {
    set count [expr {max($count, 1 - [llength $chain])}]
  }
  lappend plan $lane $count
  puts [format "Clock trim %s: registers %+.1f ps (SS) and %+.1f ps (FF) from the top's, chain of %d,\
    %+d buffers" $lane {*}$offsets [llength $chain] $count]
}
set added 0
set removed 0
foreach {lane count} $plan {
  set term [[$block findInst $lane] findITerm clk]
  if {$count > 0} {
    set chain [lane_chain $lane]
    if {[llength $chain]} {
      lassign [[lindex $chain 0] getLocation] x y
    } else {
      lassign [$term getAvgXY] found x y
    }
    buffer_chain [$term getNet] [list $term] $count ${lane}_clk_balance_trim $::trim_master $x $y
    incr added $count
  }
  for {set index 0} {$index < -$count} {incr index} {
    set last [lindex [lane_chain $lane] 0]
    set output [[$last findITerm Y] getNet]
    set input [[$last findITerm A] getNet]
    $term disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $term connect $input
    incr removed
  }
}
puts "Clock trim: $added chain buffers added and $removed removed at the lanes' clock pins"

# Late port registers are left on their leaves
# Two ways of taking delay off them made the top worse. Run 21 gave each late group a new buffer
# of its leaf's cell, driven from the leaf's input net: input_data[122] to [127] stayed 88 ps late.
# Run 22 moved the late registers to their leaf's input net: 80 row ingress registers, 30.3 to
# 35.1 ps late before, ended on one net with a clock slew of 132 ps at TT (limit 60 ps) and a port
# skew of 64.1 ps (limit 41.7 ps), where all had been within the limit.

# Time again on the extracted parasitics of every net that kept its wires, over placement
# estimates for the new and changed ones (a changed net's extracted parasitics lack its new pins:
# in a probe on run 20 a buffer put at u_lane0's pin lost the 42 ps of its long net at SS)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::eco_spef
}
foreach corner {slow fast} {
  set means {}
  foreach lane $lane_names {
    lappend means [expr {[trim_arrival $lane/clk $corner] + [dict get $insertion $corner]}]
  }
  puts [format "Clock trim at %s: lanes' registers %.1f to %.1f ps, top's %.1f ps" $corner \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_clock_arrival clk $corner]]
}
