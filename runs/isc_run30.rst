Run 30: release 1.1 laid out again with the configuration broadcast repair
==========================================================================

Run 30 is the first layout of both levels from the 1.1 RTL with the repair of the configuration
bus under a core reset and the ``-end`` on the top's ``scan_out`` hold multicycle
(runs/rtl_freeze.rst, Configuration broadcast under a core reset). The machine was new, with an
empty ``build/``, so there was no database for an ECO and both levels were built from
synthesis. The lane runs on 8 threads, the top on 4 and its detailed routing on 12.

Lane
----

``make lane-abstract`` on the working tree of commit ``07c80e9`` (14:38 to 15:08 UTC) reached
detailed routing in 29 minutes and then crashed in the ECO's setup repair:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_result_register/res_score\[46\]$_SDFFE_PP0P_/QN
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The buffer moves build their trees from global routes, which a routed database read afresh does
not have. From commit ``6802dbb`` the lane's setup repair takes the top's moves (sizeup, swap,
vt_swap). ``make signoff`` of ``6802dbb`` then rebuilt the ECO stage (22 min), the finish and the
views, 27 minutes in all, and started the top at 15:46.

The lane's sign-off run (``--record``, 1,137 s) failed two checks:

::

   SIGNOFF FAIL isc_lane (not signed off): 26 passed; failed: slack, clocks
   slack hold/func/FF -0.013417 ns, u_result_register/res_score[33]$_SDFFE_PP0P_/QN to
     u_mac_array/g_pixel[3].g_channel[1].u_mac/product[10]$_DFF_P_/SI; 3 of 7051 endpoints miss
   slack output_hold/func/FF -0.000163 ns, u_result_register/res_score[30]$_SDFFE_PP0P_/QN to res_score[30]
   clocks slew/func/TT 70.875 ps (at most 60), u_post_process/feature_write_data[62]$_DFFE_PP_/CLK

The hold buffer on the scan hop from ``res_score[33]`` also drives the ``res_score[33]`` port
path, so the ECO's hold repair could add nothing there without setup on the port and stopped at
-12.6 ps (RSZ-0064). Its threshold-voltage round ended at setup -1.9 to +16.1 ps and hold -13.4 ps
in its own view. Setup at SS was +9.1 ps, power 20.01 mW, IR drop 0.21%, 35,090 cells. The
lane's own checks passed: floorplan, routed layers, SLVT 23.35% of 35,090 cells, and scan shift
of both chains.

Lane ECO, second round
~~~~~~~~~~~~~~~~~~~~~~

Commit ``1088d23`` gives the lane's ECO stage a second round (flow/isc_lane/eco_round2.tcl)
before its threshold-voltage round: the top's touch-up (flow/isc_top/eco_touchup.tcl) buffers
each clock pin over 58 ps of slew at SS, gives a register pin under 1 ps of hold up to three
``BUFx2_ASAP7_75t_R`` where its setup allows, and an output port one ``BUFx2_ASAP7_75t_SL``; a
hold repair with a 5 ps margin and a reroute of every net follow. A first version without the
ports left ``res_score[30]`` at -2.6 ps in the round's own view (RSZ-0064). A probe of the
touch-up on the first round's database, with the ports, gave in the ECO's view:

::

   ECO touchup: g_feature_bank\[0\].u_feature_bank/u_macro/clk at 59.0 ps of slew at SS gets a BUFx4_ASAP7_75t_L
   ECO touchup: u_post_process/feature_write_data\[62\]$_DFFE_PP_/CLK at 74.8 ps of slew at SS gets a BUFx4_ASAP7_75t_L
   ECO touchup: u_mac_array/g_pixel\[3\].g_channel\[1\].u_mac/product\[10\]$_DFF_P_/SI hold -14.5 ps, setup 689.9 ps: touchup_hold_0, touchup_hold_1
   ECO touchup: res_score[30] hold -0.6 ps, setup 24.7 ps: touchup_hold_6
   ECO touchup: 2 clock pins buffered; 35 hold buffers and 3 registers made SLVT; 5 hold endpoints buffered, 0 left
   worst slack min 1.01

The lane with the second round was built in a second work tree (``git worktree``, its own build
folder), whose other path made every stage run again from synthesis.

Top
---

The top was built on the first lane's views (before the second round):

====================  ==========================================================
Stage                 Result
====================  ==========================================================
synthesis             34 s
clock trees           10.8 min; setup -16.7 ps at SS, hold -8.7 ps at FF
global routing        6.3 min; setup -82.2 ps at SS (356 endpoints, crop bus into
                      ``u_lane4``), hold -21.3 ps at FF
detailed routing      37.8 min at 12 threads, 24.5 GB at its peak
====================  ==========================================================

The ECO's first round stopped in its hold repair:

::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'gate_ready'.

The ``gate_ready`` port net has one load, the dont-touch pin buffer, so there was nothing to
buffer. The net is now dont-touch in both of the top's rounds (``1088d23``). The stage was run
again. Its threshold-voltage round then stopped on the same buffer:

::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance gate_ready_pin_buffer

``flow/scripts/eco_vt.tcl`` now skips dont-touch cells. The rest of that stage and the finish
were run by hand from the failed command on, so make's stamps do not stand for this database.

From its final database and the flow's own reports (one corner a session, extracted parasitics,
the ``func`` constraints):

=========================  =====================  =====================
Top, run 30                SS                     FF
=========================  =====================  =====================
setup WNS                  +9.1 ps                +168.4 ps
hold WNS                   +8.8 ps                -12.7 ps
=========================  =====================  =====================

The worst hold path at FF is ``rst_n`` into ``u_reset_tree/pin_rst_n``, then the row inputs
(``row_data[126]`` at -1.6 ps). The second round's touch-up gave ``pin_rst_n`` its own clock
buffer (63.8 ps of slew at SS), which delays that register's clock. The round's hold repair left
-0.2 ps in its own view on placement estimates for the new nets, and after the reroute of every
net its last threshold-voltage round read hold -9.3 ps and left -7.5 ps:

::

   ECO VT: 409 swaps to a faster flavour and 230 to a slower one; setup WNS -4.9 to 13.4 ps, hold WNS -9.6 to -8.5 ps; SLVT 4299 of 38808 cells
   ECO touchup: 1 clock pins buffered; 276 hold buffers and 53 registers made SLVT; 53 hold endpoints buffered, 0 left
   ECO VT: 413 swaps to a faster flavour and 644 to a slower one; setup WNS -5.5 to 0.1 ps, hold WNS -9.3 to -7.5 ps; SLVT 4425 of 38953 cells

Run 25's rounds ended at setup +10.8 ps and hold +0.7 ps in the same view. The top has 38,953
cells, 11.36% SLVT (scripts/check_slvt.tcl), and scripts/check_top_floorplan.tcl passes on it.
No sign-off run, flat timing, scan shift or hand-off was run on this top: it was built on the
lane's first views, which the lane's second round replaces, and its hold at FF already misses.

Lane with the second round
--------------------------

In the second work tree the round first stopped on a missing bracket in the touch-up's macro
test (fixed in ``18b2a0a``). Its round, extraction, threshold-voltage round, finish and views
were then run by hand from that command on. The round buffered one clock pin and four hold
endpoints, ``res_score[30]`` among them, and the threshold-voltage round read setup -1.3 to
0.0 ps and hold -0.4 ps in its own view. Its sign-off run (``-j 10``, no record, ``lock`` not run
outside the repository):

::

   SIGNOFF FAIL isc_lane (not signed off): 24 passed; failed: equiv, rtl, structure, slack
   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (output3747)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": res_score[30]
   fail output_setup/func/SS: -0.000289 ns, res_score[80]; 3 of 148 endpoints miss
   fail output_hold/func/FF: -0.000384 ns, res_score[21]; 1 of 148 endpoints miss

Clocks, electrical, routing, power and the scan-hop holds pass. The touch-up had moved the
``res_score[30]`` port to a new net, and the written netlist joined both nets to the port. The
port insertion now buffers on the driver's side and leaves the port on the net of its own name.
That change has not been run. The ``res_score`` outputs are left with a window of well under a
picosecond each way at their budgets.
