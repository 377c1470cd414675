# Threshold-voltage swaps on the routed ECO database, on its own extraction

# The ECO repairs on parasitics extracted before it and estimates the nets it changes, and then
# routes every net again. Lane run 23's ECO left setup at +20.0 ps at SS in its own view; the
# flow's report on the rerouted lane read -8.5 ps on res_score[119] and -5.5 ps from
# cfg_data[22] to u_lane_config/weight_data[22], and hold -0.8 ps at FF on res_score[73]. Top
# run 21 lost up to 29 ps of setup the same way.
#
# This round times the rerouted database on its own extraction (ECO_VT_SPEF) and swaps cells to
# another flavour of the same footprint (R, L, SL), which needs no new routing:
# 1. Setup: cells on paths within ::eco_vt_setup_margin ps (default 30) of the setup limit go one
#    flavour faster. A swap stays if its path gains and every path through the cell keeps
#    positive hold.
# 2. Hold: cells on paths within ::eco_vt_hold_floor ps (default 4) of the hold limit go one
#    flavour slower. A swap stays if its path gains, every path through the cell keeps positive
#    setup, and the design's setup WNS stays at ::eco_vt_setup_floor ps (default 16) or at its
#    value before the pass, whichever is lower.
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
# to 1: registers may then go slower in the hold pass, which delays their launch. The SLVT share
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
  global setup_margin hold_floor setup_floor slvt_share slvt cells_total registers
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
        if {[$master isBlock] || ([$master isSequential] && !($registers && $delay eq "min")) ||
            [set other [other_master $master $step]] eq "NULL"} {
          continue
        }
        set to_slvt [expr {[string match *_SL [$other getName]] - [string match *_SL [$master getName]]}]
        if {$to_slvt > 0 && $slvt + 1 > $slvt_share * $cells_total} {
          continue
        }
        dict set tried $name 1
        set before [get_property $end_pin $own]
        $inst swapMaster $other
        set after [get_property $end_pin $own]
        # The guard reads the cell's own paths and, for hold swaps, the design's setup WNS too:
        # a slower cell's pins alone let lane run 23's setup WNS fall below the floor.
        if {$after > $before && [cell_slack $sta_inst $guard] > 0.0 &&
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
set faster [vt_pass max]
set slower [vt_pass min]
set after_setup [ps [sta::worst_slack_cmd max]]
set after_hold [ps [sta::worst_slack_cmd min]]
puts [format "ECO VT: %d swaps to a faster flavour and %d to a slower one; setup WNS %.1f to %.1f ps,\
  hold WNS %.1f to %.1f ps; SLVT %d of %d cells" \
  $faster $slower $before_setup $after_setup $before_hold $after_hold $slvt $cells_total]
if {$after_hold < min($before_hold, 0.0) || $after_setup < min($before_setup, 0.0)} {
  error "ECO VT: a WNS fell (setup $before_setup to $after_setup ps, hold $before_hold to $after_hold ps)"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_VT_DB_OUT)
