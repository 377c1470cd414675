Lane run 21 and top run 21: clock trim on extracted parasitics
==============================================================

Lane run 21 is built from synthesis with the flow of commit ``431131e`` and the ECO of commit
``ce23402`` (lane budgets read from ``constraints/isc_lane/budgets.tcl``, the first set, 55% each
way). Top run 21 is built from the RTL and flow of commit ``ce23402`` on lane run 21's views,
its ECO from commit ``bea3c7e``. The whole sign-off runs and the own scripts were started by hand
in the order of ``scripts/signoff_all.sh``.

Lane clock spread after routing
-------------------------------

Flat timing of run 20 put the lanes' mean register arrivals 101.3 ps apart at SS (675.5 ps for
lanes 0 and 4, 776.7 ps for lane 2), against the 41.7 ps that the specification allows, although
the top's balance step had put the eight lane clock pins within 42.3 ps of one another on its
placement estimates. A trace of run 20's clock paths, on placement estimates and on the extracted
parasitics of the routed top (SS, ps):

========================  =====================  =====================  ======================
Lane clock pin            Chain buffers          Placement estimate     Extracted parasitics
========================  =====================  =====================  ======================
``u_lane0``, ``u_lane4``  0                      522.2                  410.7
``u_lane1``               4                      not traced             494.7
``u_lane2``, ``u_lane6``  8                      564.1                  530.6
``u_lane5``               5                      564.2                  518.6
========================  =====================  =====================  ======================

Lanes 0 and 4 hang on one net from a ``BUFx16f`` wire buffer, whose estimated wire took
123.6 ps and whose routed wire took 65.6 ps: the placement estimate's wire capacitance is far
above the extracted one on the upper layers. Global-route parasitics (512.7 ps against 586.1 ps
for lane 2) and clock wire settings of M6, M7 or other resistance and capacitance pairs did not
reproduce the routed order either, so the balance cannot be settled before routing.

The fix has three parts:

* ``flow/scripts/clock_insertion.tcl``: the lane's abstract stage measures the mean register
  arrival behind the clock pin on the final lane (SS 268.9 ps, FF 165.7 ps on lane run 21), which
  the top targets in place of the views' midpoint (250.2 and 162.5 ps).
* ``flow/isc_top/balance_trees.tcl``: every lane pin gets one chain buffer before the balance, so
  that each lane has a chain.
* ``flow/isc_top/eco_clock_trim.tcl``, in the top's ECO: on the extracted parasitics, each lane's
  chain gets buffers added or taken off at its end, by the rounded ratio of its summed SS and FF
  gap to the top's mean register arrival over the summed delay of a chain buffer (42.4 ps on
  run 20). Port registers more than 20 ps after the mean get a leaf buffer of their own.

A dry run of the trim on run 20's routed database gave:

::

   Clock trim: top clk registers at 761.5 ps (SS) and 498.7 ps (FF); lane insertion 268.7 and 165.6 ps
   Clock trim u_lane0: registers -82.1 ps (SS) and -34.6 ps (FF) from the top's, chain of 0, +3 buffers
   Clock trim u_lane2: registers +37.8 ps (SS) and +9.6 ps (FF) from the top's, chain of 8, -1 buffers
   Clock trim u_lane5: registers +25.9 ps (SS) and +15.5 ps (FF) from the top's, chain of 5, -1 buffers

and that trial's ECO repaired setup to +0.1 ps and hold to -4.3 ps before its reroute (run 20's
ECO: -24.3 ps setup into ``u_lane4/cfg_data``, -11.1 ps hold). The trial was stopped in detailed
routing so that the top's own routing had the memory; it gave no sign-off figures.

Two faults of the ECO script came out on the way, both fixed:

* Changed nets lost their extracted parasitics: a buffer put at ``u_lane0``'s pin lost the 42 ps
  of its long net at SS, and the repairs timed new nets with no wire at all (EST-0027). The ECO
  now estimates every net from placement and reads the extracted parasitics over the estimates;
  a probe on run 20 showed the extracted figures of the untouched nets unchanged after
  ``repair_design`` and the hold repair.
* Lane run 21's first ECO stopped after detailed routing on its own check (``ECO: the design has
  unrouted nets``): the clock pin buffer of the port skew repair was added before the incremental
  global route started, so its net got no guides. The incremental route now starts first.

Lane run 21
-----------

The ECO gave ``u_row_writer/word_capture[5]``, 45.2 ps before the mean at SS, a ``BUFx2`` at its
clock pin, repaired hold with 122 buffers and routed clean with every signal net routed again.

Whole sign-off run: SIGNOFF FAIL, 26 passed; failed ``slack`` and ``clocks``:

::

   FAIL  slack        34 of 36 items passed, 160 s
           fail hold/func/FF: -0.001242 ns (at least 0), u_lane_config/weight_data[59]$_DFF_P_/QN to u_mac_array/g_pixel[3].g_channel[3].u_mac/drain[12]$_DFF_P_/SI; 1 of 7051 endpoints miss, by 0.001242 ns in all
   FAIL  clocks       10 of 11 items passed, 275 s
           fail pending/*: nothing fails under the pending row isc_lane:clocks: remove the row

The clock item that failed in lane run 20 (a port register 45.0 ps early) passes, so its pending
row is gone (port skew 26.0 ps). The hold miss is one scan path whose slack the reroute after the
ECO's repair took 11 ps from: the ECO now keeps a hold margin of 20 ps in the lane and 15 ps at
the top (``::eco_hold_margin``), which lane run 21 was not built with.

=============================  ===============  ===============
Lane, sign-off                 Run 20           Run 21
=============================  ===============  ===============
func setup, SS                 +25.0 ps         +29.3 ps
func hold, FF                  +6.9 ps          -1.2 ps (1 endpoint)
shift setup, SS                +1,593.7 ps      +1,599.0 ps
Port register skew             45.0 ps          26.0 ps
IR drop                        0.211%           0.21%
Power (TT)                     19.9 mW          19.9 mW
Placed cells                   32,847           32,904
Utilization                    55.27%           55.29%
SLVT share                     24.66%           24.62%
=============================  ===============  ===============

Own checks on lane run 21: floorplan, routed layers, SLVT share and scan shift (2 chains) pass.

Top run 21
----------

The balance step gave every lane pin one buffer first and then balanced on the lane's measured
insertion (268.9 ps at SS, 165.7 ps at FF, against the views' midpoints of 250.2 and 162.5 ps).
The ECO's trim on the extracted parasitics:

::

   Clock trim: top clk registers at 766.8 ps (SS) and 503.1 ps (FF); lane insertion 268.9 and 165.7 ps
   Clock trim: a chain buffer adds 43.1 ps, SS and FF summed (19 buffers)
   Clock trim u_lane0: registers -53.6 ps (SS) and -29.9 ps (FF) from the top's, chain of 1, +2 buffers
   Clock trim u_lane1: registers -33.3 ps (SS) and -21.5 ps (FF) from the top's, chain of 3, +1 buffers
   Clock trim u_lane2: registers +13.2 ps (SS) and -5.3 ps (FF) from the top's, chain of 7, +0 buffers
   Clock trim u_lane4: registers -53.7 ps (SS) and -30.0 ps (FF) from the top's, chain of 1, +2 buffers
   Clock trim at slow: lanes' registers 757.1 to 780.4 ps, top's 766.8 ps
   Clock trim at fast: lanes' registers 495.5 to 509.7 ps, top's 503.0 ps

The ECO then repaired slew (334 buffers), setup to -1.0 ps and hold to -6.6 ps in its own view
(24 buffers), and routed every net again clean.

Whole sign-off run on top run 21: SIGNOFF FAIL, 25 passed; failed ``record`` (its pending row
was left after the run recorded the figures); open ``slack``, ``clocks``, ``electrical`` and
``levels``:

::

   fail setup/func/SS: -0.029808 ns (at least 0), u_result_collect/sel_score[99]$_DFF_P_/QN to u_decision/compare_class[3]$_DFFE_PP_/D; 54 of 13235 endpoints miss
   fail hold/func/FF: -0.03662 ns (at least 0), row_data[126] to u_row_ingress/input_data[126]$_DFF_P_/D; 50 of 13235 endpoints miss
   fail port_skew/func/SS/clk: 0.087942 ns (at most 0.041667), u_row_ingress/input_data[122]$_DFF_P_/CLK at 0.8545, mean 0.7666; 6 of 257 port registers over
   fail slew/func/SS: 9 pins over; worst place13130/A 0.3875 ns (at most 0.32), u_result_collect/place14260/A 0.3613 ns (at most 0.32)

Causes, as read from the reports and the ECO's log:

* The six row ingress registers ``input_data[122]`` to ``[127]`` were already 86 ps after the
  mean when the ECO measured them: their leaf hangs behind ``wire17225``, ``wire17224`` and
  ``max_length17223``, and the balance step's far-leaf rule looked only for buffers named
  ``wire*``. The trim's new leaf buffer beside them, driven from the same net as their leaf,
  took nothing off. From commit ``fd422d5`` the far-leaf rule takes ``max_length*`` buffers too,
  and the trim moves such registers to the leaf's input net. The hold misses from ``row_data``
  are on the same registers.
* The slew pins are placement buffers of ``u_result_collect`` whose input nets the ECO's reroute
  made longer than the repair saw; the top's ECO keeps a 25% margin from commit ``fd422d5``.
* The setup miss from ``sel_score`` to the decision's ``compare_class`` was not in the ECO's view
  (its worst was -1.0 ps on ``capture_score[584]``): it comes from the reroute of every net after
  the repair. Not fixed yet.
* ``aclk`` to ``clk`` setup (run 20: -29.1 ps) passes: the ``aclk`` chain sized at SS alone.

=============================  ===================  ===================
Top, sign-off                  Run 20               Run 21
=============================  ===================  ===================
func setup, SS                 -29.1 ps             -29.8 ps (54 endpoints)
func hold, FF                  -13.4 ps             -36.6 ps (50 endpoints)
shift setup, SS                met                  +805.5 ps
Port register skew, clk        41.97 ps             87.9 ps
Slew pins over 320 ps, SS      6 (381.4 ps)         9 (387.5 ps)
IR drop VDD, VSS               1.57%, 1.74%         1.72%, 1.22%
Power (TT)                     178.5 mW             178.5 mW
DRC, LVS, routing              clean                clean
Synthesized cells              23,932               23,934
=============================  ===================  ===================

Flat timing and the rebudget
----------------------------

``scripts/flat_timing.sh`` on both sign-off layouts (all eight lanes, func and shift at SS and
FF), lane budgets still 55% each way:

::

   Mode   Corner |      top  u_lane0  u_lane1  u_lane2  u_lane3  u_lane4  u_lane5  u_lane6  u_lane7 |  Spread   Offset (worst lane)
   func   slow  |    766.6    742.8    732.1    760.0    737.5    742.5    732.0    759.4    736.4 |    28.0    -34.6 u_lane5
   func   fast  |    502.7    492.3    480.4    487.6    493.4    492.2    480.3    487.3    492.5 |    13.1    -22.4 u_lane5
   flat: FAIL, top flat timing violated: func_slow setup WNS -89.3 ps (74 endpoints); func_fast hold WNS -36.6 ps (58 endpoints); shift_fast hold WNS -36.6 ps (58 endpoints);

The lanes' clocks are now within the specification's 41.7 ps of each other (28.0 ps at SS,
13.1 ps at FF; run 20: 101.3 and 46.8 ps) and of the top's registers (34.6 and 22.4 ps). Flat
setup misses only on lane ports whose top side takes more than the 55% budget: the configuration
bus into lanes 0 and 4 (548.2 ps at the top's side, -89.3 ps) and ``crop_word[28]`` into lanes 3
and 7 (-33.0 ps). The hold misses are the top's own ``row_data`` inputs above. Shift setup
+756.1 ps at SS; lane port hold at least +2.5 ps at FF.

With the scan enable tree, the result selection fix and the lane clocks in bounds, this run is
the one rebudget's source. ``scripts/rebudget.tcl --flat build/flat`` wrote
``constraints/isc_lane/budgets.tcl`` and the budget table (commit ``e77463d``): func inputs crop
554, result 528, configuration 574, reset 510 ps; func outputs result 621 (``-min`` -58),
``lane_idle`` 520 (``-min`` -37) ps; shift ``scan_en`` 3,667 ps; every other shift budget in the
table. ``signoff run --only sdc`` passes on lane run 21 with the new set. The per-instance port
slack of this run is in the instance slack table (four negative figures, all func setup at SS,
the ports above).

Own checks on top run 21: floorplan (channels 11.988 um), routed layers and keep-out, and SLVT
share (10.79% of 33,466 cells) pass; all 16 chains (1,685 to 2,160 flops) shift on the final
netlists of lane run 21 and top run 21 (scripts/sim_scan_shift.sh), and the four-state reset
simulation passes (scripts/sim_fourstate.sh).
