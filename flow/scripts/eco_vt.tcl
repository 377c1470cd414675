# Threshold-voltage swaps on the routed ECO database, on its own extraction

# The ECO repairs on parasitics extracted before it and estimates the nets it changes, and then
# routes every net again. Lane run 23's ECO left setup at +20.0 ps at SS in its own view; the
# flow's report on the rerouted lane read -8.5 ps on res_score[119] and -5.5 ps from
# cfg_data[22] to u_lane_config/weight_data[22], and hold -0.8 ps at FF on res_score[73]. Top
# run 21 lost up to 29 ps of setup the same way.
#
# This round times the rerouted database on its own extraction (ECO_VT_SPEF) and swaps cells to
# another flavour of the same footprint (R, L, SL), which needs no new routing:
# 0. Slew, only where the level's PRE_ECO_TCL sets ::eco_vt_slew to 1: each cell that drives a
#    pin over ::eco_vt_max_slew ps (default 288, 90% of the kit's 320 ps at SS) goes one flavour
#    faster if the slew falls and its paths keep positive hold.
# 1. Setup: cells on paths within ::eco_vt_setup_margin ps (default 30) of the setup limit go one
#    flavour faster. A swap stays if its path gains and every path through the cell keeps
#    positive hold (with ::eco_vt_slew: or no less than before).
# 2. Hold: cells on paths within ::eco_vt_hold_floor ps (default 4) of the hold limit go one
#    flavour slower. A swap stays if its path gains, every path through the cell keeps positive
#    setup (with ::eco_vt_slew: or no less than before), and the design's setup WNS stays at
#    ::eco_vt_setup_floor ps (default 16) or at its value before the pass, whichever is lower.
# With ::eco_vt_slew, a swap in steps 1 and 2 also stays only if no pin of the cell's nets goes
# over the slew bound, or its slew does not rise. Without it (the lane, and the top's first
# round) the script behaves as in top run 24, whose lane passed sign-off.
# The per-cell guards are positive slack. Up to lane run 23 and top run 23 the script meant
# them to be the floors above, but it converted the pins' slacks, which get_property gives in
# ps already, from seconds a second time, so that a guard took any positive slack; those runs'
# figures come from that behaviour, which the guards now keep as written.
# The margins are wide because this session loads both corners, and its reference for the port
# budgets is one register for both; on lane run 23 it read setup 7 ps and hold 1.5 ps better
# than a session of one corner with the functional constraints, as sign-off times it. There,
# with these defaults, the flow's report went from -8.5 to +8.4 ps of setup at SS and from -0.8
# to +0.9 ps of hold at FF (943 swaps faster, 406 slower). Registers keep their flavour, so that
# the clock tree's loads stay as built, unless the level's PRE_ECO_TCL sets ::eco_vt_registers
# to 1: registers then take part in every pass. A slower register delays its launch; a faster
# one (SLVT) also needs less setup time, about 4 ps at SS on top run 24's row inputs. The SLVT share
# stays under ::eco_vt_slvt_share (0.30).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_VT_DB) 5_route.sdc
source_env_var_if_exists PRE_ECO_TCL
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_VT_SPEF)
}
source [file join [file dirname [info script]] eco_view.tcl]

proc setting {name default} {
  expr {[info exists ::$name] ? [set ::$name] : $default}
}
set setup_margin [setting eco_vt_setup_margin 30.0]
set hold_floor [setting eco_vt_hold_floor 4.0]
set setup_floor [setting eco_vt_setup_floor 16.0]
set slvt_share [setting eco_vt_slvt_share 0.30]
set registers [setting eco_vt_registers 0]
# Slew bound in ps: 90% of the kit's 320 ps limit at SS, since sign-off reads slews a few per cent
# above the flow's on the same wires
set slew_bound [setting eco_vt_max_slew 288.0]
set slew_checks [setting eco_vt_slew 0]
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

# sta::worst_slack_cmd gives seconds; get_property gives a pin's slack in ps
proc ps {value} {
  sta::time_sta_ui $value
}
# The master one flavour faster (step 1) or slower (step -1) with the same footprint, or NULL
proc other_master {master step} {
  global flavours
  set name [$master getName]
  for {set i 0} {$i < [llength $flavours]} {incr i} {
    set from [lindex $flavours $i]
    if {![string match *$from $name]} {
      continue
    }
    set j [expr {$i + $step}]
    if {$j < 0 || $j >= [llength $flavours]} {
      return NULL
    }
    set other [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]][lindex $flavours $j]"]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] &&
        [$other getHeight] == [$master getHeight]} {
      return $other
    }
    return NULL
  }
  return NULL
}
# Worst slack (slack_max or slack_min) of the paths through any pin of the cell, in ps
proc cell_slack {sta_inst property} {
  set worst 1e9
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set slack [get_property [$pins next] $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  $pins finish
  return $worst
}
# Worst slew (ps, slowest corner loaded) at any pin of the nets that the cell drives
proc cell_net_slew {sta_inst} {
  set worst 0.0
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net pin_iterator]
    while {[$loads has_next]} {
      set slew [get_property [$loads next] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    $loads finish
  }
  $pins finish
  return $worst
}
proc slvt_count {} {
  set count 0
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr all
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  list $count $all
}
lassign [slvt_count] slvt cells_total

# Whether the design's setup WNS stays at the floor, or at its value before the pass if that is
# lower. The incremental update after a swap can read a WNS far off: after a register's swap in
# top run 23's last round, -1993.9 ps where a fresh session read +15.6 ps. One swap moves a path
# by a cell's change of delay, a few ps, so a read over 50 ps under the bound is taken again
# after a full update before the swap is refused. A full update on every refusal took minutes.
proc design_wns_kept {floor wns_before} {
  set bound [expr {min($floor, $wns_before)}]
  set wns [ps [sta::worst_slack_cmd max]]
  if {$wns < $bound - 50.0} {
    sta::find_timing -full_update
    set wns [ps [sta::worst_slack_cmd max]]
  }
  expr {$wns >= $bound}
}

# One pass: delay max (setup, cells go faster) or min (hold, cells go slower)
proc vt_pass {delay} {
  global setup_margin hold_floor setup_floor slvt_share slvt cells_total registers slew_bound
  global slew_checks
  if {$delay eq "max"} {
    set limit $setup_margin
    set step 1
    set guard slack_min
    set own slack_max
  } else {
    set limit $hold_floor
    set step -1
    set guard slack_max
    set own slack_min
  }
  set swapped 0
  set refused 0
  set tried [dict create]
  # The design's setup WNS before the pass, after a full update: read incrementally after lane
  # run 30's setup pass, it was -332.0 ps, which let that round's hold swaps take the setup WNS
  # from 17.3 to 2.0 ps in a trial on its database
  sta::find_timing -full_update
  set wns_before [ps [sta::worst_slack_cmd max]]
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $limit]
    # A swap updates the timing and leaves the path objects stale, so each path is read first
    set candidates {}
    foreach end $ends {
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![$pin is_driver] || [sta::is_clock $pin] || [$pin is_top_level_port]} {
          continue
        }
        lappend cells [list [$pin instance] [sta::sta_to_db_inst [$pin instance]]]
      }
      lappend candidates [list [get_property $end endpoint] $cells]
    }
    set count [llength $ends]
    unset ends
    set progress 0
    foreach candidate $candidates {
      lassign $candidate end_pin cells
      foreach cell $cells {
        lassign $cell sta_inst inst
        set name [$inst getName]
        if {[dict exists $tried $name]} {
          continue
        }
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isBlock] || ([$master isSequential] && !$registers) ||
            [set other [other_master $master $step]] eq "NULL"} {
          continue
        }
        set to_slvt [expr {[string match *_SL [$other getName]] - [string match *_SL [$master getName]]}]
        if {$to_slvt > 0 && $slvt + 1 > $slvt_share * $cells_total} {
          continue
        }
        dict set tried $name 1
        set before [get_property $end_pin $own]
        if {$slew_checks} {
          set slew_before [cell_net_slew $sta_inst]
          set guard_before [cell_slack $sta_inst $guard]
        }
        $inst swapMaster $other
        set after [get_property $end_pin $own]
        # The guard reads the cell's own paths and, for hold swaps, the design's setup WNS too:
        # a slower cell's pins alone let lane run 23's setup WNS fall below the floor.
        set guard_after [cell_slack $sta_inst $guard]
        if {$slew_checks} {
          set kept [expr {($guard_after > 0.0 || $guard_after >= $guard_before) &&
                          [cell_net_slew $sta_inst] <= max($slew_bound, $slew_before)}]
        } else {
          set kept [expr {$guard_after > 0.0}]
        }
        if {$after > $before && $kept &&
            ($delay eq "max" || [design_wns_kept $setup_floor $wns_before])} {
          incr swapped
          incr slvt $to_slvt
          set progress 1
          # A swapped cell may go one flavour further in a later round
          dict unset tried $name
        } else {
          $inst swapMaster $master
          incr refused
        }
      }
    }
    puts [format "ECO VT: %s round %d, %d paths within %.1f ps, %d swaps so far, %d refused, WNS %.1f ps" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $round $count $limit $swapped $refused \
      [ps [sta::worst_slack_cmd $delay]]]
    if {!$progress} {
      break
    }
  }
  return $swapped
}

set before_setup [ps [sta::worst_slack_cmd max]]
set before_hold [ps [sta::worst_slack_cmd min]]
puts [format "ECO VT: on the rerouted database, setup WNS %.1f ps, hold WNS %.1f ps" \
  $before_setup $before_hold]
# Slew: each cell that drives a pin over the bound goes one flavour faster, if its own paths keep
# positive hold. A second round's reroute, and slower cells of an earlier round, can leave such
# pins (top run 24: 7 pins over 320 ps at SS, behind INVx1_ASAP7_75t_R and a register's QN).
proc slew_pass {} {
  global slew_bound slvt_share slvt cells_total registers
  set swapped 0
  set over 0
  foreach sta_inst [get_cells *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE" ||
        ([$master isSequential] && !$registers)} {
      continue
    }
    set slew_before [cell_net_slew $sta_inst]
    if {$slew_before <= $slew_bound} {
      continue
    }
    incr over
    set other [other_master $master 1]
    if {$other eq "NULL" || ([string match *_SL [$other getName]] && $slvt + 1 > $slvt_share * $cells_total)} {
      puts [format "ECO VT: %s (%s) drives %.1f ps of slew, no faster flavour" [$inst getName] [$master getName] $slew_before]
      continue
    }
    $inst swapMaster $other
    if {[cell_net_slew $sta_inst] < $slew_before && [cell_slack $sta_inst slack_min] > 0.0} {
      incr swapped
      incr slvt [string match *_SL [$other getName]]
      puts [format "ECO VT: %s to %s for slew, %.1f to %.1f ps" [$inst getName] [$other getName] $slew_before [cell_net_slew $sta_inst]]
    } else {
      $inst swapMaster $master
    }
  }
  puts "ECO VT: $over cells drive pins over $slew_bound ps of slew; $swapped made faster"
  return $swapped
}
# 3. Output ports, only where the level's PRE_ECO_TCL sets ::eco_vt_ports to 1: each output port
#    under ::eco_vt_port_setup ps of setup (default 2) or ::eco_vt_port_hold ps of hold (default
#    2) has the cells of its worst path swapped one flavour at a time, from the port back:
#    faster for setup, slower for hold, registers included. A swap stays if the port gains, its
#    other check stays at its floor or above, and every path through the cell keeps positive
#    slack on that other check. After lane run 30's second round this session's view read the
#    result bus at 0.0 ps of setup (res_score[80]) and -0.4 ps of hold (res_score[21]), and
#    sign-off at -0.3 and -0.4 ps. In a trial of the round on that database, the setup WNS
#    ended at +8.1 ps and this pass made 8 swaps for hold; three ports stayed under 2 ps of
#    hold, down to -0.4 ps on res_score[21], whose path is all in R, the slowest flavour, and
#    whose register in R took its 23.1 ps of setup to -0.2 ps. The touch-up of the round before
#    buffers such ports ahead of the reroute.
proc port_pass {} {
  global slvt_share slvt cells_total
  set setup_floor [setting eco_vt_port_setup 2.0]
  set hold_floor [setting eco_vt_port_hold 2.0]
  set swapped 0
  set short 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {delay own other step floor other_floor} [list max slack_max slack_min 1 $setup_floor $hold_floor \
                                                        min slack_min slack_max -1 $hold_floor $setup_floor] {
      set slack [get_property $port $own]
      if {![string is double -strict $slack] || $slack >= $floor} {
        continue
      }
      set cells {}
      foreach point [get_property [find_timing_paths -path_delay $delay -to $port] points] {
        set pin [get_property $point pin]
        if {[$pin is_driver] && ![sta::is_clock $pin] && ![$pin is_top_level_port]} {
          set cells [linsert $cells 0 [list [$pin instance] [sta::sta_to_db_inst [$pin instance]]]]
        }
      }
      foreach cell $cells {
        lassign $cell sta_inst inst
        while {[get_property $port $own] < $floor} {
          set master [$inst getMaster]
          if {[$inst isDoNotTouch] || [$master isBlock] || [set next [other_master $master $step]] eq "NULL"} {
            break
          }
          set to_slvt [expr {[string match *_SL [$next getName]] - [string match *_SL [$master getName]]}]
          if {$to_slvt > 0 && $slvt + 1 > $slvt_share * $cells_total} {
            break
          }
          set before [get_property $port $own]
          $inst swapMaster $next
          if {[get_property $port $own] > $before && [get_property $port $other] >= $other_floor &&
              [cell_slack $sta_inst $other] > 0.0} {
            incr swapped
            incr slvt $to_slvt
            puts [format "ECO VT: %s %s %.1f to %.1f ps, %s to %s" $name \
              [expr {$delay eq "max" ? "setup" : "hold"}] $before [get_property $port $own] \
              [$inst getName] [$next getName]]
          } else {
            $inst swapMaster $master
            break
          }
        }
      }
      if {[get_property $port $own] < $floor} {
        incr short
        puts [format "ECO VT: %s %s %.1f ps, under the floor of %.1f ps" $name \
          [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $port $own] $floor]
      }
    }
  }
  puts "ECO VT: output ports, $swapped swaps, $short checks left under their floors"
  return $swapped
}
set for_slew [expr {$slew_checks ? [slew_pass] : 0}]
set faster [vt_pass max]
set slower [vt_pass min]
if {[setting eco_vt_ports 0]} {
  port_pass
}
# A full update first: the incremental one read -4,443.2 ps of setup WNS after the port pass in a
# trial on lane run 30's second round, where a full update read +2.0 ps (see design_wns_kept)
sta::find_timing -full_update
set after_setup [ps [sta::worst_slack_cmd max]]
set after_hold [ps [sta::worst_slack_cmd min]]
puts [format "ECO VT: %d swaps to a faster flavour and %d to a slower one; setup WNS %.1f to %.1f ps,\
  hold WNS %.1f to %.1f ps; SLVT %d of %d cells" \
  $faster $slower $before_setup $after_setup $before_hold $after_hold $slvt $cells_total]
if {$after_hold < min($before_hold, 0.0) || $after_setup < min($before_setup, 0.0)} {
  error "ECO VT: a WNS fell (setup $before_setup to $after_setup ps, hold $before_hold to $after_hold ps)"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_VT_DB_OUT)
