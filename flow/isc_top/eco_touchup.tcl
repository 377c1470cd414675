# Top ECO, second round: clock pins over the slew bound, and fine hold buffers

# Top run 23's sign-off read, after the first round (repair, reroute, threshold-voltage round):
# - clock slew 85.4 ps at TT on u_decision/compare_time[18]/CLK, one of 5,970 clock pins, against
#   the 60 ps limit, a register far from its leaf buffer;
# - hold at FF on 72 row ingress inputs, down to -5.4 ps (row_data[39]), with 15 to 52 ps of
#   setup at SS on the same paths. The hold repair's BUFx2_ASAP7_75t_R takes about 11 ps at FF
#   and 25 ps at SS, more setup than some of those paths have.
# Each register clock pin over ::eco_clock_slew_ss ps of slew at SS gets a buffer of its own
# (::eco_clock_slew_cell) at the pin. Then the hold misses (below). A first try let the hold
# repair use only BUFx2_ASAP7_75t_SL; it inserted 2 buffers and stopped at -5.5 ps on
# row_data[39] (RSZ-0064), which has +21.0 ps of setup at SS.
source [file join [file dirname [info script]] clock_chain.tcl]
set block [ord::get_db_block]

# Time again after the edits: placement estimates for every net, then the extraction over them,
# less the nets whose pins the touch-up changed. Those keep their estimates: read from the
# extraction, a net that lost a load kept the wire to that load's old pin, and the new buffer's
# input, absent from the extraction, was timed with no wire at all. Top run 30's second round
# buffered the clock pin of u_reset_tree/pin_rst_n$_DFF_P_ at the end of a long leaf wire; its
# hold repair saw the rst_n path met, and the flow's report after the reroute read -12.7 ps at FF.
set changed_nets {}
set created_nets {}
set ::touchup_scripts [file normalize [file join [file dirname [info script]] .. scripts]]
proc touchup_parasitics {changed} {
  set listing [file join $::env(OBJECTS_DIR) touchup_nets.txt]
  set spef [file join $::env(OBJECTS_DIR) touchup.spef]
  set handle [open $listing w]
  puts $handle [join [lsort -unique $changed] \n]
  close $handle
  exec python3 [file join $::touchup_scripts spef_drop_nets.py] \
    $::env(RESULTS_DIR)/$::eco_spef $listing $spef >@ stdout
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set slewed {}
foreach pin [sta::all_registers -clock_pins] {
  # Leave macros' clock pins alone: a buffer there delays the macro's clock, and lane run 30's
  # second round, which buffered an SRAM's clock pin at 59.0 ps, ended with hold -5.5 ps on that
  # SRAM's data inputs.
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set worst [get_property $pin slew_max]
  if {[string is double -strict $worst] && $worst > $::eco_clock_slew_ss} {
    lappend slewed [list [sta::sta_to_db_pin $pin] $worst]
  }
}
set master [[ord::get_db] findMaster $::eco_clock_slew_cell]
foreach entry $slewed {
  lassign $entry term worst
  lappend changed_nets [[$term getNet] getName]
  buffer_chain [$term getNet] [list $term] 1 clk_slew $master
  puts [format "ECO touchup: %s/%s at %.1f ps of slew at SS gets a %s" [[$term getInst] getName] \
    [[$term getMTerm] getName] $worst $::eco_clock_slew_cell]
}
if {[llength $slewed]} {
  touchup_parasitics $changed_nets
}

# Hold misses
# Each endpoint under ::eco_touchup_hold ps of hold first gets the hold repair's buffers on its
# path (BUFx2 in R or L) swapped to ::eco_hold_buffer, the same footprint in SLVT: in the kit's
# tables (1.44 fF, 10 ps input slew) a BUFx2_ASAP7_75t_R takes 11.3 ps at FF and 24.4 ps at SS,
# the SLVT one 10.8 and 17.3 ps, so each swap gives 7 ps of setup at SS for 0.5 ps of hold at FF.
# Then, if its hold is still under the floor and its setup at least ::eco_touchup_setup ps, the
# endpoint gets one ::eco_hold_buffer before its data pin, at its register.
# The path objects go stale once a pin's slack is asked for, so each endpoint's cells are read
# first.
set buffer_master [[ord::get_db] findMaster $::eco_hold_buffer]
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::eco_touchup_hold]
set endpoints {}
foreach end $ends {
  set pin [get_property $end endpoint]
  # A level can let output ports take the buffers too (::eco_touchup_ports)
  if {[$pin is_top_level_port] && !([info exists ::eco_touchup_ports] && $::eco_touchup_ports)} {
    continue
  }
  set cells {}
  foreach point [get_property $end points] {
    set driver [get_property $point pin]
    if {[$driver is_driver] && ![$driver is_top_level_port] && ![sta::is_clock $driver]} {
      lappend cells [sta::sta_to_db_inst [$driver instance]]
    }
  }
  lappend endpoints [list $pin $cells]
}
unset ends
set swapped 0
foreach entry $endpoints {
  lassign $entry pin cells
  foreach inst $cells {
    if {[regexp {^BUFx2_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} {
      $inst swapMaster $buffer_master
      incr swapped
    }
  }
}
# The registers of those endpoints become SLVT too, the same footprint: on top run 24's row
# inputs an SLVT register needed about 4 ps less setup at SS and gave 0.2 ps of hold at FF, which
# lets more endpoints take the extra buffer below.
set registers_swapped 0
foreach entry $endpoints {
  lassign $entry pin cells
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH\w*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    set faster [[ord::get_db] findMaster "${stem}SL"]
    if {$faster ne "NULL" && [$faster getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $faster
      incr registers_swapped
    }
  }
}
set mended 0
set left 0
foreach entry $endpoints {
  lassign $entry pin cells
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    set term [$block findBTerm $name]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set term [sta::sta_to_db_pin $pin]
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    lassign [[$term getInst] getLocation] x y
  }
  if {$hold >= $::eco_touchup_hold} {
    continue
  }
  # A level can give a miss more than one buffer (::eco_touchup_step ps of hold each at FF, at
  # most ::eco_touchup_count, each taking ::eco_touchup_cost ps of setup at SS)
  set count 1
  if {[info exists ::eco_touchup_step]} {
    set count [expr {min($::eco_touchup_count, int(ceil(($::eco_touchup_hold - $hold) / $::eco_touchup_step)))}]
  }
  set cost [expr {[info exists ::eco_touchup_cost] ? ($count - 1) * $::eco_touchup_cost : 0}]
  set floor [expr {$::eco_touchup_setup + $cost}]
  set master $buffer_master
  # An output port gets one buffer of its own kind (::eco_touchup_port_buffer), with its own
  # setup floor (::eco_touchup_port_setup)
  if {[$pin is_top_level_port]} {
    set count 1
    set floor $::eco_touchup_port_setup
    set master [[ord::get_db] findMaster $::eco_touchup_port_buffer]
  }
  if {$setup < $floor} {
    puts [format "ECO touchup: %s hold %.1f ps, setup %.1f ps: left" $name $hold $setup]
    incr left
    continue
  }
  set names {}
  for {set buffered 0} {$buffered < $count} {incr buffered} {
    set index 0
    while {[$block findInst "touchup_hold_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "touchup_hold_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$term getNet]
    # A second buffer's input net is the first one's new net, which the extraction does not have
    if {[$net getName] ni $created_nets} {
      lappend changed_nets [$net getName]
    }
    set side [odb::dbNet_create $block "touchup_hold_${index}_net"]
    lappend created_nets [$side getName]
    if {[$pin is_top_level_port]} {
      # Insert on the driver's side, so that the port keeps the net of its own name: with the port
      # moved to a new net, the written netlist joined both nets to the port (lane run 30, loop
      # and fighting drivers on res_score[30] in sign-off's structure check)
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          $driver disconnect
          $driver connect $side
        }
      }
      [$buffer findITerm A] connect $side
      [$buffer findITerm Y] connect $net
    } else {
      $term disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $side
      $term connect $side
    }
    lappend names [$buffer getName]
  }
  puts [format "ECO touchup: %s hold %.1f ps, setup %.1f ps: %s" $name $hold $setup [join $names ", "]]
  incr mended
}
if {$mended} {
  touchup_parasitics $changed_nets
}
puts "ECO touchup: [llength $slewed] clock pins buffered; $swapped hold buffers and\
  $registers_swapped registers made SLVT; $mended hold endpoints buffered, $left left"
