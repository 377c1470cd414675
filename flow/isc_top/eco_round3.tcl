# Top before the threshold-voltage round that follows the ECO's second round (eco_vt.tcl)

# The second round routes every net again, and its sign-off read (run 23) left setup -7.5 ps at
# SS on row_data[63], whose path holds BUFx2 and BUFx3 hold buffers in R, and hold -2.5 ps at FF
# from u_decision/compare_event[4] to the SI pin of u_decision/compare_time[18] through three
# BUFx2_ASAP7_75t_R, which have no slower flavour. Registers may therefore go one flavour slower
# in the hold pass here: a slower launch register mends hold on every path from it, at a setup
# cost that the pass's guards bound.
set ::eco_vt_registers 1
