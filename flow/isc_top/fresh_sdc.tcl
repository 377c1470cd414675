# The flow constraints written again against a routed database's own clock arrival

# Each port budget counts from the register nearest the mean clock arrival (at_mean_arrival),
# which the flow SDC picks when it is read. The flow's written SDC keeps the register picked
# after the trees: run 23's 5_route.sdc timed every top port from
# u_result_collect/repeat_score[201] (clk) and u_axi_lite_slave/weight_lo[8] (aclk), where the
# routed top's own pick is u_crop_broadcast/word_delay1[0]. The ECO, which loads that file, then
# read row_time[5] to u_row_ingress/input_time[5] against another edge than sign-off does. This
# script reads the database (FRESH_DB) and its extraction (FRESH_SPEF) at both corners, reads the
# flow SDC with the trees built, and writes it (FRESH_SDC_OUT), with the register it picks now.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FRESH_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FRESH_SPEF)
}
set ::clock_tree_built 1
source $::env(ISC_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "Fresh SDC: ports of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
if {![array size ::clock_arrival::chosen]} {
  error "fresh_sdc: no reference register was picked"
}
write_sdc $::env(RESULTS_DIR)/$::env(FRESH_SDC_OUT)
