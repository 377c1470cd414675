# Timing report at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
# After the tree, the port budgets count from the tree's mean arrival and the clocks propagate.
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
}
# Parasitics: placement estimates, global routes, or those extracted from the routed wires
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    # The trees were sized with their wires on M5 (pre_cts.tcl), so they are estimated the same way.
    if {$tree} {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }
  global_routing { estimate_parasitics -global_routing }
  spef {
    read_spef $::env(REPORT_SPEF)
  }
  default { error "REPORT_PARASITICS $parasitics is none of placement, global_routing, spef" }
}

# Summary
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing; hold WNS %.1f ps" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] [sta::time_sta_ui $hold_wns]]
puts "Timing at $::env(CORNERS) with [file tail $::env(REPORT_SDC)]: $summary"

# Worst paths in full, then the worst endpoints
sta::redirect_file_begin $::env(REPORT_FILE)
sta::report_line "Timing at $::env(CORNERS) with [file tail $::env(REPORT_SDC)] on [file tail $::env(REPORT_DB)]"
sta::report_line $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
