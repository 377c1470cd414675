# Top before the threshold-voltage round that follows the ECO's second round (eco_vt.tcl)

# The second round routes every net again, and its sign-off read (run 23) left setup -7.5 ps at
# SS on row_data[63], whose path holds BUFx2 and BUFx3 hold buffers in R, and hold -2.5 ps at FF
# from u_decision/compare_event[4] to the SI pin of u_decision/compare_time[18] through three
# BUFx2_ASAP7_75t_R, which have no slower flavour. Registers therefore take part in every pass
# here: a slower launch register mends hold on every path from it, at a setup cost that the
# pass's guards bound, and a faster (SLVT) capture register needs about 4 ps less setup at SS.
set ::eco_vt_registers 1
# Slew pass and slew guard (eco_vt.tcl): run 24's last round slowed cells with no slew check and
# left 7 pins over the 320 ps slew limit at SS, worst 347.7 ps behind an INVx1_ASAP7_75t_R.
set ::eco_vt_slew 1
