Run 31: the ECO's second round on extraction without stale nets, and a port pass
================================================================================

Run 31 mends the two misses that run 30 left (runs/isc_run30.rst): the lane's ``res_score``
outputs at both ends of their window, and the top's hold on ``rst_n`` after the touch-up buffered
its register's clock pin. It is ``make signoff`` of commit ``259f2cc`` in the ``build/`` that run
30 left. The stages are redone where their inputs' content changed: the lane from its ECO stage
on (synthesis to detailed routing have the same inputs as run 30's first lane build), and the top
from synthesis, since the lane's views change. The lane runs on 8 threads, the top on 4 and its
detailed routing and ECO on 12.

Causes
------

Both read from probes on run 30's databases (OpenROAD sessions of the flow's own setup).

The top. On the final top database, with the extraction that the second round read (taken
before its edits) and then with the final extraction:

=====================================  ==============  ==============
``u_reset_tree/pin_rst_n``             round's SPEF    final SPEF
=====================================  ==============  ==============
``clk_slew_0/A`` slew                  26.4 ps         63.7 ps
clock arrival at the register's pin    28 ps earlier   (reference)
hold at FF from ``rst_n``              +18.9 ps        -7.5 ps
=====================================  ==============  ==============

The touch-up moved the register's clock pin behind a new buffer at the end of a long leaf wire,
and then read the extraction again over placement estimates. The leaf net kept its extracted
wire to the old pin, and the new buffer's input, which the extraction does not have, was timed
with no wire. The round's hold repair ended at -0.2 ps over the whole design in that view. From ``21e8eb8`` the
touch-up reads a copy of the extraction without the nets whose pins it changed
(flow/scripts/spef_drop_nets.py), and those nets keep their placement estimates.

The lane. On run 30's second-round database the flow's view and sign-off agree on the result
ports within 0.4 ps (``res_score[30]`` setup +5.4 and +5.1 ps, ``res_score[80]`` +0.03 and
-0.3 ps). The misses came from the round itself:

* its hold repair found 61 endpoints under its 5 ps margin, the worst ``res_score[43]`` at
  +1.0 ps, and buffered none (RSZ-0064); the reroute then took up to 1.4 ps from them;
* the threshold-voltage round's setup pass read -332.0 ps of setup WNS incrementally, and its
  hold pass took that as its floor, which let hold swaps take the setup WNS from 17.3 to 2.0 ps
  in a trial on that database;
* the path of ``res_score[21]`` is all in R, the slowest flavour, so no swap can add hold there:
  the register in R takes its setup from +23.1 to -0.2 ps.

From ``21e8eb8`` the lane's touch-up has a hold floor of 4 ps, eco_vt.tcl reads the setup WNS
after a full update, and it has a pass on output ports within 2 ps of either end of their window.
The top's touch-up floor is 3 ps.

Lane
----

The first start of ``make signoff`` (21e8eb8) stopped in the second round: the drop list named
``touchup_hold_0_net``, the new input net of a scan pin's second buffer, which the extraction
does not have. That try had also left ports at 1.2 to 3.8 ps of hold with 15 to 19.8 ps of setup
unbuffered under the 20 ps floor. From ``259f2cc`` the touch-up keeps its own new nets off the
list, and the lane's port buffer needs 15 ps of setup.

``make signoff`` of ``259f2cc`` (23:35 UTC): the ECO stage took 43 minutes (first round 21,
second round 19, threshold-voltage round 2), the finish and views 6 more. The second round:

::

   ECO touchup: u_post_process/feature_write_data\[62\]$_DFFE_PP_/CLK at 74.8 ps of slew at SS gets a BUFx4_ASAP7_75t_L
   ECO touchup: res_score[21] hold 1.8 ps, setup 19.7 ps: touchup_hold_7
   ECO touchup: 1 clock pins buffered; 163 hold buffers and 3 registers made SLVT; 26 hold endpoints buffered, 2 left
   worst slack min 2.65
   ECO: 43 new or moved cells; 167 routed nets whose pins changed and 35549 more beside them lose their wires

The summary line's "163 hold buffers" were set to the lane's hold buffer, ``BUFx2_ASAP7_75t_R``,
not to SLVT; the words are the top's, whose hold buffer is SLVT. The two ports left
(``res_score[19]``, 15.0 ps of setup, and ``res_score[6]``, 13.1 ps) had 2.7 and 3.4 ps of hold.
The threshold-voltage round on the rerouted database's extraction:

::

   ECO VT: on the rerouted database, setup WNS -1.9 ps, hold WNS 2.0 ps
   ECO VT: output ports, 4 swaps, 0 checks left under their floors
   ECO VT: 1126 swaps to a faster flavour and 489 to a slower one; setup WNS -1.9 to 6.3 ps, hold WNS 2.0 to 2.0 ps; SLVT 8202 of 35115 cells

The per-round WNS figures that this round prints are incremental reads (-755.6 and -333.5 ps of
setup); the first and last lines come after full updates.

The sign-off run of the target (``--record``, 1,235 s) passed every check and failed only on the
pending rows of run 30, which no longer had a miss under them:

::

   SIGNOFF FAIL isc_lane (not signed off): 24 passed; failed: equiv, rtl, structure, slack
   fail pending/*: nothing fails under the pending row isc_lane:slack: remove the row

Setup +5.3 ps at SS, hold +2.7 ps at FF, power 20.01 mW, 17,549 timed endpoints. The rows were
removed, and the lane's sign-off run again with ``--record`` (below). The lane's own checks in
the target passed: floorplan, routed layers, SLVT 23.35% of 35,119 standard cells, and scan shift
of both chains (1,576 flops each, 212 s).

The second sign-off run of the lane (``signoff run signoff/isc_lane.toml -j 6 --record``, the
same build, 1,352 s):

::

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ====================================================================
Lane, run 31               sign-off run
=========================  ====================================================================
setup at SS                +5.3 ps (``res_score[22]`` output); +10.2 ps register to register
                           (``cfg_data[1]`` to ``u_lane_config/weight_data[1]``)
hold at FF                 +2.7 ps (``res_score[19]`` output); +3.2 ps register to register
clock slew at TT           28.6 ps at most (limit 60 ps), 0 of 3,152 clock pins over
IR drop                    0.21% VDD, 0.20% VSS (limit 0.5%)
power                      20.01 mW
cells, area                35,119 standard cells (scripts/check_slvt.tcl), 4,362.6 um2
=========================  ====================================================================

runs/signoff.csv holds its figures. The mutants check lists the lane survivor at
``rtl/lane/weight_fetch.sv:62`` that runs/bench_mutants.rst records.

Top
---

The top started at 00:24 UTC in the same target, on the lane's new views:

====================  ==========================================================
Stage                 Result (the flow's reports)
====================  ==========================================================
synthesis             to 00:24
floorplan, placement  to 00:30
clock trees           to 00:44; setup -10.9 ps at SS, hold -36.2 ps at FF
global routing        to 00:51; setup -107.9 ps at SS (227 endpoints), hold
                      -48.4 ps at FF
detailed routing      from 00:51, 12 threads, 22.9 GB
====================  ==========================================================

The ECO's first round (01:34 to 02:15, 12 threads) repaired setup from -38.5 to +20.2 ps in its
view and stopped hold at -7.2 ps (``u_row_ingress/input_data[15]``), and rerouted every net; its
threshold-voltage round read setup -14.2 to +16.1 ps and hold -17.3 to -6.8 ps. The second round
started at 02:15. Its touch-up buffered the clock pin of ``u_reset_tree/pin_rst_n`` again (65.6 ps
of slew at SS) and 62 hold endpoints, each time timing on a copy of the extraction without the
nets it changed (2, then 64 nets); its hold repair then met its 2 ps margin in its own view:

::

   ECO touchup: 2 clock pins buffered; 439 hold buffers and 62 registers made SLVT; 62 hold endpoints buffered, 0 left
   worst slack min -22.55
       final |       0 |     107 |            0 |    +0.0% |   2.069 |   0.000 | u_decision/gate_valid$_SDFFE_PN0P_/D

Run 30's round ended at -0.2 ps (RSZ-0064) in the same place.

Every run on the machine stopped during that reroute (02:43 UTC). At 03:19 UTC, on the same
``build/``, the stage's last five commands (the second round from the
first round's saved database and extraction, the extraction, the constraints and the third
round), as ``make -n top-eco`` prints them, were run from the same commit; the stage's input hash
was first found equal to the one it had been built with, and its stamp was then set by hand. The
stage starts from ``5_3_fillcell.odb``, so a whole run repeats these steps. The second round
(03:20 to 03:58) routed every net again: 803 new or moved cells, the router's violations 12,300,
1,238, 795, 17, 1, 1 and 0 in 34 minutes at 12 threads, 26.7 GB at peak. The third round:

::

   ECO VT: on the rerouted database, setup WNS 1.2 ps, hold WNS -5.0 ps
   ECO VT: 395 swaps to a faster flavour and 318 to a slower one; setup WNS 1.2 to 16.0 ps, hold WNS -5.0 to -2.8 ps; SLVT 4769 of 38591 cells

The hold left was on one endpoint, ``rst_n`` into ``u_reset_tree/pin_rst_n`` (-2.8 ps at FF),
whose path is nine ``BUFx2_ASAP7_75t_R`` and whose register's clock comes behind the touch-up's
clock-pin buffer; the round makes only the cells of a path slower, and these are R already.

``make signoff`` of the same commit then finished the top (04:08 to 04:12) and ran the sign-off
run beside the lane's:

::

   FAIL  slack        28 of 30 items passed, 299 s
           fail hold/func/FF: -0.003034 ns (at least 0), rst_n to u_reset_tree/pin_rst_n$_DFF_P_/D; 1 of 13251 endpoints miss, by 0.003034 ns in all
   FAIL  clocks       14 of 16 items passed, 505 s
           fail port_skew/func/SS/clk: 0.051209 ns (at most 0.041667), u_reset_tree/pin_rst_n$_DFF_P_/CLK at 0.8091, mean 0.7579; 1 of 257 port registers over
           fail port_skew/func/TT/clk: 0.042675 ns (at most 0.041667), u_reset_tree/pin_rst_n$_DFF_P_/CLK at 0.6376, mean 0.595; 1 of 257 port registers over
   SIGNOFF FAIL isc_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, ``drc`` (3,104 s) and ``routing`` among them: setup +15.8 ps at SS,
power 179.13 mW, 38,591 standard cells (scripts/check_slvt.tcl, SLVT 12.36%). The lane's sign-off
run in the same target passed again (SIGNOFF PASS isc_lane, 28 passed). The top's own checks
passed: floorplan, routed layers, SLVT share and the scan shift of 16 chains, and the four-state
reset simulation. Flat timing (scripts/flat_timing.sh) failed on the same endpoint, hold -3.0 ps
at FF in both modes; setup +12.8 ps at SS, the lanes' mean clock arrivals 32.7 ps apart at SS.

The two misses are one: the buffer that the touch-up put on that register's clock pin for slew
(``clk_slew_0_``, 43 ps at FF behind the long leaf wire of ``clkbuf_leaf_278_clk_regs``) makes
its clock late. Run 32 (runs/isc_run32.rst) mends it in a stage of its own.
