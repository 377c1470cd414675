# Top before the ECO's second round (eco_hold.tcl on the first round's database)

# The touch-up (eco_touchup.tcl), then slew and capacitance repair and the hold repair with a
# margin of 2 ps: no setup repair and no clock trim. Every signal net is routed again, as in the first round: with
# only the touched nets and their neighbours rerouted, run 23's trial of this round stopped in
# detailed routing with DRT-1231 after 35 minutes.
set ::eco_scripts [list [file join [file dirname [info script]] eco_touchup.tcl]]
set ::eco_reroute all
# Clock pins over 58 ps of slew at SS get a BUFx4 of their own (run 24: 80 ps let two pins at 69.4 ps at TT through). Sign-off's limit is 60 ps at TT,
# and run 23's one pin over it read 85.4 ps at TT.
set ::eco_clock_slew_ss 58
set ::eco_clock_slew_cell BUFx4_ASAP7_75t_L
# Hold under 3 ps: the BUFx2 hold buffers on their paths become SLVT, and those with at least
# 20 ps of setup left then get one BUFx2_ASAP7_75t_SL more (eco_touchup.tcl gives the delays).
# Run 30's round, with a floor of 1 ps, ended at -0.2 ps of hold in its own view (RSZ-0064),
# and the reroute took 1.4 ps more (row_data[126], -1.6 ps at FF in the flow's report).
set ::eco_hold_buffer BUFx2_ASAP7_75t_SL
set ::eco_touchup_hold 3
set ::eco_touchup_setup 20
set ::eco_hold_margin 2
# Slew and capacitance repair before the hold repair, as in the first round: run 24's round
# without it routed every net again and left 7 pins over the 320 ps slew limit at SS.
set ::eco_design 1
set ::eco_slew_margin 25

# Keep the repairs off the gate_ready port's net
# Its one load is the dont-touch pin buffer (post_cts.tcl), so the hold repair found no load to
# buffer on it and stopped the ECO (run 30: RSZ-3015, then RSZ-3009 on the driver pin gate_ready).
set_dont_touch [get_nets gate_ready]
