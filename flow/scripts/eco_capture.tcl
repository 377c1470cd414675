# Capture-side threshold-voltage swaps for the last hold misses, on the routed database

# eco_vt.tcl's hold pass makes the cells of a path slower: its launch register and its data
# cells. A miss can stay where every data cell is already R, the slowest flavour, and the launch
# is a port. Top run 31's last round left rst_n into u_reset_tree/pin_rst_n at -2.8 ps at FF in
# its own view: nine BUFx2_ASAP7_75t_R behind the port, and the register's clock 107 ps after the
# mean clock arrival, behind the buffer that the touch-up put on its clock pin for slew
# (clk_slew_0_, BUFx4_ASAP7_75t_L). The capture side can still move there: a faster buffer that
# drives only the register's clock pin brings its clock edge earlier, and the register's flavour
# sets its hold time. In that view, SL for the buffer and R for the register took the endpoint to
# +3.4 ps of hold, with 18.1 ps of setup at its D pin and 34.7 ps on the paths from it.
#
# Top run 31's sign-off also read that register's clock 51.2 ps after the mean clock arrival at SS,
# over the 41.7 ps (5% of the period) that it allows a port register. A first pass therefore
# takes each register on a port path whose clock arrives more than ::eco_capture_late ps
# (default 36) after the mean at either corner, as sign-off measures it (/opt/signoff/sdc.tcl),
# and walks its clock path up from the register: each buffer that clocks no more than
# ::eco_capture_clock_sinks registers (default 16) and no lane goes one flavour faster while that
# brings the register's clock earlier and every register it clocks keeps positive setup and hold,
# or loses none. In that view the touch-up's buffer and the leaf buffer above it (which also
# clocks seven THRESH bits) in SL took the register's clock 15.7 ps earlier at SS.
#
# Then, for each endpoint under ::eco_capture_hold_floor ps of hold (default 3), this stage tries every
# flavour (R, L, SL) of the capture register and, where its clock pin has a buffer of its own,
# of that buffer, and keeps the pair with the most hold at the endpoint among those that keep
# ::eco_capture_setup_floor ps of setup there (default 10) and positive setup and hold on every
# other path through either cell. The design's setup and hold WNS may not fall, after a full update.
# A swap keeps the cell's footprint, so the routed wires stay as they are. Each choice depends
# only on the database's cells and wires, so that a second run on the result finds no endpoint
# under the floor, or makes the same choice, and changes nothing.
#
# ECO_CAPTURE_DB is read and written again; ECO_CAPTURE_SPEF is the extraction of its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CAPTURE_DB) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_CAPTURE_SPEF)
}
source [file join [file dirname [info script]] eco_view.tcl]

proc setting {name default} {
  expr {[info exists ::$name] ? [set ::$name] : $default}
}
set hold_floor [setting eco_capture_hold_floor 3.0]
set setup_floor [setting eco_capture_setup_floor 10.0]
set late_limit [setting eco_capture_late 36.0]
set sinks_limit [setting eco_capture_clock_sinks 16]
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

proc ps {value} {
  sta::time_sta_ui $value
}
# The masters of every flavour with the cell's footprint, its own included
proc flavour_masters {inst} {
  global flavours
  set master [$inst getMaster]
  set name [$master getName]
  foreach flavour $flavours {
    if {[string match *$flavour $name]} {
      set stem [string range $name 0 end-[string length $flavour]]
      set masters {}
      foreach other $flavours {
        set candidate [[ord::get_db] findMaster $stem$other]
        if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth] &&
            [$candidate getHeight] == [$master getHeight]} {
          lappend masters $candidate
        }
      }
      return $masters
    }
  }
  return [list $master]
}
# Worst slack (slack_max or slack_min) of the paths through any pin of the cell but the one named
# skip, in ps
proc cell_slack {sta_inst property {skip ""}} {
  set worst 1e9
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin lib_pin_name] eq $skip} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  $pins finish
  return $worst
}
# The pins of a net, driver first
proc net_pins {net} {
  set drivers {}
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  $pins finish
  concat $drivers $loads
}
# The register's pin of that name, found again after each swap
proc reg_pin {sta_inst name} {
  set found NULL
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin lib_pin_name] eq $name} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

# The registers on port paths, from the data inputs and to the outputs, leaving out the clock and
# test ports
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|s_axi_aclk|test_mode|scan_en|scan_in)$|^scan_in\[} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
# (the worst path to each endpoint from the inputs, and to each output; an output's register
# drives it alone in this design). Each search is read before the next, which leaves the first
# one's paths stale.
set port_registers [dict create]
foreach {option ports end} [list -from $data_inputs endpoint -to $data_outputs startpoint] {
  foreach path [find_timing_paths $option $ports -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path $end]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set port_registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
}
puts "ECO capture: [dict size $port_registers] registers on port paths"

# How late each named register's clock arrives after the mean clock arrival, in ps, at the worse
# corner, as sign-off measures it
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
proc lateness {names} {
  lassign [::clock_arrival::measure clk] name pins means
  set late [dict create]
  dict for {pin corners} $pins {
    set reg [get_full_name [$pin instance]]
    if {$reg ni $names} {
      continue
    }
    set worst -1e9
    dict for {corner time} $corners {
      set worst [expr {max($worst, [ps [expr {$time - [dict get $means $corner]}]])}]
    }
    dict set late $reg $worst
  }
  return $late
}
# The driver pin of the net on a pin, or NULL
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [lindex [net_pins $net] 0]
  expr {$driver ne "" && [$driver is_driver] ? $driver : "NULL"}
}
# The registers that a clock buffer clocks, or -1 if they are more than the limit or a lane
proc clock_sinks {sta_buf limit} {
  set regs {}
  set queue [list $sta_buf]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_driver] || [set net [$pin net]] eq "NULL"} {
        continue
      }
      foreach load [lrange [net_pins $net] 1 end] {
        if {[$load is_top_level_port]} {
          continue
        }
        set master [[sta::sta_to_db_inst [$load instance]] getMaster]
        if {[$master isBlock]} {
          $pins finish
          return -1
        }
        if {[$master isSequential]} {
          lappend regs [$load instance]
        } else {
          lappend queue [$load instance]
        }
        if {[llength $regs] > $limit} {
          $pins finish
          return -1
        }
      }
    }
    $pins finish
  }
  return $regs
}
# The worst setup and hold of the paths through any of the registers, in ps
proc sinks_slack {regs} {
  set setup 1e9
  set hold 1e9
  foreach reg $regs {
    set setup [expr {min($setup, [cell_slack $reg slack_max])}]
    set hold [expr {min($hold, [cell_slack $reg slack_min])}]
  }
  list $setup $hold
}

sta::find_timing -full_update
set before_setup [ps [sta::worst_slack_cmd max]]
set before_hold [ps [sta::worst_slack_cmd min]]
puts [format "ECO capture: setup WNS %.1f ps, hold WNS %.1f ps" $before_setup $before_hold]

# The late port registers
set late_swaps 0
set late_left 0
dict for {reg_name late} [lateness [dict keys $port_registers]] {
  if {$late <= $late_limit} {
    continue
  }
  set sta_reg [dict get $port_registers $reg_name]
  set start $late
  set names {}
  set pin [reg_pin $sta_reg CLK]
  for {set level 1} {$level <= 4 && $late > $late_limit} {incr level} {
    set driver [net_driver $pin]
    if {$driver eq "NULL" || [$driver is_top_level_port]} {
      break
    }
    set sta_buf [$driver instance]
    set buf [sta::sta_to_db_inst $sta_buf]
    if {[$buf isDoNotTouch] || ![string match BUF* [[$buf getMaster] getName]] ||
        [set sinks [clock_sinks $sta_buf $sinks_limit]] eq "-1"} {
      break
    }
    while {$late > $late_limit} {
      set master [$buf getMaster]
      set faster [lindex [flavour_masters $buf] [expr {[lsearch [flavour_masters $buf] $master] + 1}]]
      if {$faster eq ""} {
        break
      }
      lassign [sinks_slack $sinks] setup_before hold_before
      $buf swapMaster $faster
      set now [dict get [lateness [list $reg_name]] $reg_name]
      lassign [sinks_slack $sinks] setup_after hold_after
      if {$now < $late && ($setup_after > 0.0 || $setup_after >= $setup_before) &&
          ($hold_after > 0.0 || $hold_after >= $hold_before)} {
        set late $now
        incr late_swaps
        lappend names "[$buf getName] to [$faster getName]"
      } else {
        $buf swapMaster $master
        break
      }
    }
    set pin [reg_pin $sta_buf A]
  }
  if {$late > $late_limit} {
    incr late_left
  }
  puts [format "ECO capture: %s clock %.1f to %.1f ps after the mean%s" $reg_name $start $late \
    [expr {[llength $names] ? ": [join $names {, }]" : ", no swap"}]]
}
puts "ECO capture: $late_swaps clock buffers made faster, $late_left port registers left over $late_limit ps late"

# The hold misses left

# The endpoints and their cells are read first: a swap leaves the path objects stale
set candidates {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $hold_floor] {
  set end_pin [get_property $end endpoint]
  if {[$end_pin is_top_level_port]} {
    continue
  }
  set sta_reg [$end_pin instance]
  set reg [sta::sta_to_db_inst $sta_reg]
  if {![[$reg getMaster] isSequential] || [$reg isDoNotTouch]} {
    continue
  }
  set cells [list [list $sta_reg $reg]]
  # A buffer that drives the register's clock pin alone
  set pins [$sta_reg pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin lib_pin_name] ne "CLK" || [set net [$pin net]] eq "NULL"} {
      continue
    }
    set on_net [net_pins $net]
    set driver [lindex $on_net 0]
    if {[llength $on_net] == 2 && [$driver is_driver] && ![$driver is_top_level_port]} {
      set sta_buf [$driver instance]
      set buf [sta::sta_to_db_inst $sta_buf]
      if {![$buf isDoNotTouch] && [string match BUF* [[$buf getMaster] getName]]} {
        lappend cells [list $sta_buf $buf]
      }
    }
  }
  $pins finish
  lappend candidates [list [get_full_name $end_pin] [get_property $end_pin lib_pin_name] $cells]
}

set changed 0
set short 0
foreach candidate $candidates {
  lassign $candidate end_name end_port cells
  set sta_reg [lindex $cells 0 0]
  set end_pin [reg_pin $sta_reg $end_port]
  set start [get_property $end_pin slack_min]
  set originals [lmap cell $cells {[lindex $cell 1] getMaster}]
  # Every combination of the cells' flavours
  set choices {{}}
  foreach cell $cells {
    set grown {}
    foreach choice $choices {
      foreach master [flavour_masters [lindex $cell 1]] {
        lappend grown [linsert $choice end $master]
      }
    }
    set choices $grown
  }
  set best {}
  set best_hold -1e9
  foreach choice $choices {
    foreach cell $cells master $choice {
      [lindex $cell 1] swapMaster $master
    }
    set end_pin [reg_pin $sta_reg $end_port]
    set hold [get_property $end_pin slack_min]
    set kept [expr {[get_property $end_pin slack_max] >= $setup_floor}]
    # The endpoint's own hold is what the choice improves; its other checks, and every check
    # of the buffer's paths, stay positive
    set skip $end_port
    foreach cell $cells {
      if {[cell_slack [lindex $cell 0] slack_max] <= 0.0 || [cell_slack [lindex $cell 0] slack_min $skip] <= 0.0} {
        set kept 0
      }
      set skip ""
    }
    if {$kept && $hold > $best_hold} {
      set best $choice
      set best_hold $hold
    }
  }
  if {$best eq "" || $best_hold <= $start} {
    set best $originals
  }
  foreach cell $cells master $best {
    [lindex $cell 1] swapMaster $master
  }
  set names {}
  foreach cell $cells master $best original $originals {
    if {$master ne $original} {
      incr changed
      lappend names "[[lindex $cell 1] getName] to [$master getName]"
    }
  }
  set end_pin [reg_pin $sta_reg $end_port]
  set hold [get_property $end_pin slack_min]
  if {$hold < $hold_floor} {
    incr short
  }
  puts [format "ECO capture: %s hold %.1f to %.1f ps, setup %.1f ps%s" $end_name $start $hold \
    [get_property $end_pin slack_max] [expr {[llength $names] ? ": [join $names {, }]" : ", no swap"}]]
}

sta::find_timing -full_update
set after_setup [ps [sta::worst_slack_cmd max]]
set after_hold [ps [sta::worst_slack_cmd min]]
puts [format "ECO capture: %d endpoints under %.1f ps of hold, %d cells swapped, %d endpoints left\
  under the floor; setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" [llength $candidates] \
  $hold_floor $changed $short $before_setup $after_setup $before_hold $after_hold]
if {$after_hold < $before_hold || $after_setup < min($before_setup, $setup_floor)} {
  error "ECO capture: a WNS fell (setup $before_setup to $after_setup ps, hold $before_hold to $after_hold ps)"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CAPTURE_DB)
