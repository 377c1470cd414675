# Lane before the ECO's second round (eco_hold.tcl on the first round's database)

# Run 30's lane left the first round with three hold misses and one clock pin over the slew
# limit, which sign-off read as:
# - hold -13.4 ps at FF on u_mac_array/g_pixel[3].g_channel[1].u_mac/product[10] SI, from
#   u_result_register/res_score[33] QN, whose hold buffer also drives the res_score[33] port
#   path, so the hold repair could not add to it without setup on that port (RSZ-0064);
# - output hold -0.2 ps at FF on res_score[30], which has 110.6 ps of setup at SS;
# - clock slew 70.9 ps at TT on u_post_process/feature_write_data[62] CLK (limit 60 ps).
# This round keeps the first round's budgets and reroute, and runs the top's touch-up
# (eco_touchup.tcl) ahead of a hold repair with a margin of 5 ps: clock pins over 58 ps of slew at
# SS get a buffer of their own, and a register pin or output port under the floor below gets
# up to three BUFx2_ASAP7_75t_R (about 11 ps each at FF, 24 ps at SS) where its setup allows. The
# second round of run 30 left res_score[30] at -2.6 ps in its own view (RSZ-0064), so the output
# ports take the touch-up's buffers too: one BUFx2_ASAP7_75t_SL (about 11 ps at FF, 17 ps at SS)
# where the ECO's view leaves 20 ps of setup.
# With a floor of 1 ps, the round's hold repair found 61 endpoints under its 5 ps margin, the
# worst res_score[43] at +1.0 ps, and buffered none (RSZ-0064). The reroute then took up to
# 1.4 ps of hold from those ports (res_score[21], at +1.0 ps or more in this round's view, read
# -0.4 ps at FF in sign-off). So the floor is 4 ps here: an output port or register pin under
# 4 ps of hold gets its buffer ahead of the reroute.
source [file join [file dirname [info script]] eco_setup.tcl]
set ::eco_setup 0
set ::eco_scripts [list [file join [file dirname [info script]] .. isc_top eco_touchup.tcl]]
set ::eco_clock_slew_ss 58
set ::eco_clock_slew_cell BUFx4_ASAP7_75t_L
set ::eco_hold_buffer BUFx2_ASAP7_75t_R
set ::eco_touchup_hold 4
set ::eco_touchup_setup 40
set ::eco_touchup_step 10
set ::eco_touchup_count 3
set ::eco_touchup_cost 25
set ::eco_hold_margin 5
set ::eco_touchup_ports 1
set ::eco_touchup_port_buffer BUFx2_ASAP7_75t_SL
# The port buffer's floor is 15 ps of setup: with 20 ps, ports at 1.2 to 3.8 ps of hold and 15 to
# 19.8 ps of setup were left (res_score[33], res_score[21]) in a first try of this round. A port
# that the buffer takes under 2 ps of setup gets faster cells in the threshold-voltage round's
# port pass, which took run 30's result ports from 0.0 to 4.9 ps or more in a trial.
set ::eco_touchup_port_setup 15
