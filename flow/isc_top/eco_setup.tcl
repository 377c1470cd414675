# Top before the hold ECO

source [file join [file dirname [info script]] displacement.tcl]

# Setup repair before the hold repair
# The top is not repaired after global routing (DPL-0036 on buffers inside the lanes), so its
# routed wires are first timed here. On run 17's trial the lane result selection lost 80 ps from
# the trees (-30.8 ps) to global routing (-109.9 ps at SS on u_result_collect/sel_score).
set ::eco_setup 1

# Slew and capacitance repair first, as in the lane
# Run 19's ECO had none, and its reroute left 58 hub pins over the 320 ps slew limit at SS.
set ::eco_design 1
# Sizing moves only: a move that buffers builds its tree from global routes, which a routed
# database read afresh does not have (RSZ-0074 on 'load_slew5640/Y' in run 18's first ECO).
set ::eco_setup_sequence "sizeup,swap,vt_swap"

# Rename each net that shares an instance's name
# The stitch names a lockup latch and its output net alike (scan_lockup_15), and a SPEF reader
# then takes the net's nodes for the latch's pins and annotates the net only in part.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "ECO: net [$net getName] renamed [$net getName]_q"
    $net rename "[$net getName]_q"
  }
}

# Route every signal net again from its guides after the repair
# With only the nets beside new or moved cells rerouted, run 20's ECO stopped in detailed routing
# with DRT-1231 on the SI pin of a flop that the repair had not touched
# (u_control_regs/transit_delay[27]), as lane run 20's did.
set ::eco_reroute all

# Clock trim on the extracted parasitics, ahead of the repairs (eco_clock_trim.tcl)
# Run 23's first ECO also widened the clock uncertainty on the input port registers (20 ps more
# for hold, 10 ps more for setup), and the hold repair then stopped at -31.8 ps in its own view
# on u_row_ingress/input_time[5] (RSZ-0064). A row input path has little room: timed against a
# reference register, it pays the clock tree's whole early-late spread, 71.3 ps at FF and
# 107.2 ps at SS on row_time[5] before that ECO, so hold needs about 83 ps of data delay at FF
# and setup allows about 218 ps at SS, while the hold buffers take 2.2 times as long at SS as at
# FF. With 30 ps more on both sides the window closed. The ECO keeps the level's margins alone.
set ::eco_scripts [list [file join [file dirname [info script]] eco_clock_trim.tcl]]

# Port registers more than 30 ps early get a buffer at their clock pin, as in the lane
set ::eco_port_skew 1

# Hold margin of 15 ps, 5 ps over the flow's, for the reroute of every net after the repair
# (lane run 21 lost 11 ps on one scan path that way)
set ::eco_hold_margin 15

# Slew margin of 25%
# Run 21's sign-off read 9 pins over the 320 ps limit at SS (place13130/A at 387.5 ps, placement
# buffers of u_result_collect), after the ECO had repaired slew with a margin of 15% and then
# routed every net again.
set ::eco_slew_margin 25

# Setup margin of 20 ps
# Run 21's ECO left its worst setup at -1.0 ps (u_result_collect/capture_score[584]) before routing
# every net again, and sign-off then read -29.8 ps at SS from u_result_collect/sel_score[99] to
# u_decision/compare_class[3] (54 endpoints).
set ::eco_setup_margin 20

# Keep the repairs off the gate_ready port's net
# Its one load is the dont-touch pin buffer (post_cts.tcl), so the hold repair found no load to
# buffer on it and stopped the ECO (run 30: RSZ-3015, then RSZ-3009 on the driver pin gate_ready).
set_dont_touch [get_nets gate_ready]
