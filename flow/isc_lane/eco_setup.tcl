# Lane before the ECO on the routed database

# Slew and setup repair before the hold repair
# The lane rebuilt with M5 straps every 2.7 um (lane run 14) reached sign-off with 23 scan-enable
# pins over the 320 ps slew limit at SS (342.4 ps on u_mac_array accumulator SE pins) and shift
# setup at -18.7 ps at SS from scan_en to 26 SE pins. Both are repaired on the routed wires here.
set ::eco_design 1
set ::eco_setup 1

# scan_en with the shift mode's budget
# The flow SDC times scan_en over six core cycles (5 ns) behind the functional input budget,
# while the shift mode gives it its own budget from constraints/isc_lane/budgets.tcl (2,750 ps
# at first, 3,667 ps after the rebudget from lane run 21 and top run 21). The scan enable buffer
# chain of lane run 15 (some 20 buffers deep, 2.1 ns) met the first and missed the second, so the
# ECO times scan_en with the shift budget. The flow's extraction read that chain fast enough even
# then (no setup violation in the ECO with 2,750 ps), so the budget carries 200 ps more, about a
# tenth of that chain, as the slews below carry 15%.
source [file join [file dirname [info script]] .. .. constraints isc_lane budgets.tcl]
set ::eco_input_max [dict create scan_en \
  [expr {[dict get $lane_budgets shift scan_enable input max] + 200}]]

# Route every signal net again from its guides after the repair
# With only the nets beside new or moved cells rerouted, lane run 20's ECO stopped in detailed
# routing with DRT-1231 on an SE pin of a flop that the repair had not touched.
set ::eco_reroute all

# Port registers more than 30 ps early get a buffer at their clock pin
# Sign-off allows 41.7 ps between a port register's clock and the mean (lane run 20: 45.0 ps on
# u_row_writer/word_capture[5] at SS).
set ::eco_port_skew 1

# Hold margin of 20 ps
# Lane run 21's ECO repaired hold to the flow's 10 ps on the parasitics before its reroute, and
# sign-off then read -1.2 ps at FF on one scan path (u_lane_config/weight_data[59] to
# u_mac_array/g_pixel[3].g_channel[3].u_mac/drain[12] SI), since every net is routed again.
set ::eco_hold_margin 20

# Scan outputs with the shift mode's hold budget
# The flow SDC gives scan_out the functional output budget, while the shift mode's -min is
# -87 ps after the rebudget (the top takes scan_out 77 ps early at SS). Lane run 22 missed it by
# 13.8 ps at FF (u_result_register/res_score[124] to scan_out[1]), which the ECO had not seen.
set ::eco_output_min [dict create {scan_out*} \
  [dict get $lane_budgets shift test output min]]

# Setup margin of 20 ps
# Lane run 22's ECO found no setup violation, and sign-off then read -12.0 ps at SS from
# cfg_data[22] to u_lane_config/weight_data[22] (26 endpoints, configuration bus at its
# rebudgeted 574 ps) and -2.7 ps on res_score[119]: the reroute of every net after the repair.
set ::eco_setup_margin 20

# Sizing moves only
# The buffer moves build their trees from global routes, which a routed database read afresh does
# not have: run 30's lane warned RSZ-0075 on res_score drivers and then crashed in the unbuffer
# move (signal 11 in Resizer::stitchTrees). The top's ECO takes the same moves.
set ::eco_setup_sequence "sizeup,swap,vt_swap"

# Output ports within 2 ps of either end of their window after the threshold-voltage round's
# passes get swaps of their own (eco_vt.tcl, step 3). Lane run 30's result bus ended at 0.0 ps
# of setup and -0.4 ps of hold in that round's view.
set ::eco_vt_ports 1
