# Hold repair on the routed database

# A level can run a second round on the first one's database (ECO_DB_IN, ECO_SPEF, ECO_DB_OUT)
set eco_db_in [expr {[info exists ::env(ECO_DB_IN)] ? $::env(ECO_DB_IN) : "5_3_fillcell.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_route_extracted.spef"}]
set eco_db_out [expr {[info exists ::env(ECO_DB_OUT)] ? $::env(ECO_DB_OUT) : "5_route.odb"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_db_in 5_route.sdc
source_env_var_if_exists PRE_ECO_TCL
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time on the routed database's parasitics, the same at both corners
# Every net is first estimated from placement, and the extracted parasitics are read over those
# estimates: a net that a repair creates or changes is then timed on its estimate, where with no
# estimate at all it had no wire (EST-0027 in run 20's top ECO, whose new nets then came out of
# the reroute with 6 pins over the slew limit). A probe on run 20's top showed the extracted
# parasitics of the nets left alone still in place after repair_design and the hold repair.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_spef
}
# Note each net's pins and each cell's place, to find the wires the repair disturbs
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {
    set inst [$term getInst]
    list [$inst getName] [[$term getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
  }]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
}

# The incremental global route starts ahead of every edit, so that the nets which the clock
# edits below create get guides too (lane run 21's first ECO left the net of a new clock pin
# buffer unrouted, and stopped on the check after detailed routing).
remove_fillers
global_route -start_incremental
# The level's own budgets for some ports (eco_view.tcl)
source [file join [file dirname [info script]] eco_view.tcl]
# Registers on port paths far from the mean clock arrival, where the level's PRE_ECO_TCL asks
if {[info exists ::eco_port_skew] && $::eco_port_skew} {
  source [file join [file dirname [info script]] port_register_skew.tcl]
}
# Scripts that the level's PRE_ECO_TCL names (::eco_scripts), run on the routed parasitics ahead
# of the repairs
if {[info exists ::eco_scripts]} {
  foreach script $::eco_scripts {
    source $script
  }
}
report_worst_slack -min
report_tns -min

# Where the level's PRE_ECO_TCL asks for them, slew and capacitance (::eco_design), then setup
# (::eco_setup), ahead of hold
# Sign-off reads slews up to 7% above the flow's on the same wires (lane run 14: 342.4 ps against
# 320 ps where the flow saw 4 nets over), so the repair keeps a margin.
# A level can set its own margin (::eco_slew_margin, in percent).
if {[info exists ::eco_design] && $::eco_design} {
  set slew_margin [expr {[info exists ::eco_slew_margin] ? $::eco_slew_margin : 15}]
  repair_design -slew_margin $slew_margin -cap_margin 15 -verbose
}
if {[info exists ::eco_setup] && $::eco_setup} {
  report_worst_slack -max
  # A level can keep the repair to some moves (::eco_setup_sequence)
  # A level can ask for a setup margin (::eco_setup_margin, in ps) where sign-off reads less
  set setup_margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : 0}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}[expr {
    [info exists ::eco_setup_sequence] ? [list -sequence $::eco_setup_sequence] : {}}]
}
# Hold, then legalize the new and resized cells among the routed ones
# A level can ask for a wider hold margin here than in its flow (::eco_hold_margin, in ps), since
# every net is routed again after this repair.
set hold_margin [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them again
# A new or moved cell can also take the access points of a neighbour's pins, and the router then
# stops (DRT-1231 on a register's D pin beside two new hold buffers, lane run of this pass). So the
# nets of every cell within 2 um of a new or moved cell lose their wires too.
proc changed_cells {block placed_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc neighbour_nets {block cells reach} {
  # Bin every cell by a grid of 10 um, then look at the bins around each changed cell
  set bin 10000
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $grid "$bx,$by"]} {
          continue
        }
        foreach other [dict get $grid "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}
set changed [changed_cells $block $placed_before]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [net_pins $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# A level can drop every signal wire instead (::eco_reroute all) and route again from the guides,
# where the neighbours' wires are not enough (lane run 20: DRT-1231 on an SE pin of an untouched
# flop after 5,184 nets had lost their wires).
if {[info exists ::eco_reroute] && $::eco_reroute eq "all"} {
  set rerouted_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
} else {
  set rerouted_nets [neighbour_nets $block $changed 2000]
}
set neighbours 0
foreach net $rerouted_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr neighbours
  }
}
puts "ECO: [llength $changed] new or moved cells; $rerouted routed nets whose pins changed and\
  $neighbours more beside them lose their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 {*}[expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ?
    [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)] : {}}]
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$eco_db_out
