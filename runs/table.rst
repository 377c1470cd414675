Runs
====

Each row is one run of a level's flow. Timing is the functional mode, setup at SS and hold at
FF once the clock tree is built (at SS with ideal clocks before it). Up to placement the
figures come from ``place_timing_func_slow.txt``, with ideal clocks and estimated parasitics,
so they are estimates. Routed figures come from the sign-off run. Cell counts and areas leave
out taps, fill and SRAMs.

Lane
----

The lane runs on 8 threads.

===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======
Run  Change                          Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area um2   Cells
===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======
1    first RTL                       synthesis  n/a       n/a       n/a        n/a       n/a  4,516.1    37,180
2    first RTL                       placed     +1.7      0         +3.3       n/a       n/a  4,768.5    36,936
3    scan stitch, failed on          global     n/a       n/a       n/a        n/a       n/a  n/a        n/a
     EST-0104                        placement
4    new RTL, no SLVT buffers,       placed     -46.6     -7,113.7  +10.8      n/a       n/a  4,845.6    37,309
     ``scan_en`` in one cycle
5    ``scan_en`` over six cycles,    placed     +1.7      0         +5.3       n/a       n/a  4,770.5    36,759
     SLVT buffers in repair
6    tap estimate, input drivers     placed     +7.8      0         +10.4      n/a       n/a  4,768.0    36,673
7    flat synthesis (scratch)        placed     -4.0      -17.4     +11.0      n/a       n/a  4,513.1    34,292
8    ``OC_WIDTH`` 6 (scratch)        synthesis  n/a       n/a       n/a        n/a       n/a  3,634.3    29,999
9    ``OC_WIDTH`` 7 (scratch)        synthesis  n/a       n/a       n/a        n/a       n/a  4,115.6    34,060
10   RTL at ``OC_WIDTH`` 6           placed     -0.1      -0.1      +10.3      n/a       n/a  3,788.9    29,312
11   density 0.47                    placed     +2.3      0         +10.8      n/a       n/a  3,797.5    29,385
12   drain select registered in      placed     +26.6     0         +9.0       n/a       n/a  3,858.3    29,630
     post-processing
13   clock tree, routing, hold ECO   GDS        +21.7     0         +3.0       0         0    4,220.8    32,999
14   M5 straps every 2.7 um; ECO     GDS        +22.8     0         +3.7       0         0    4,210.0    32,868
     reroutes the nets beside its
     cells
15   ECO: slew, setup (scan_en on    GDS        +20.5     0         +3.6       0         0    4,212.7    32,881
     its shift budget), then hold
20   scan enable tree; ECO routes    GDS        +25.0     0         +6.9       0         0    4,193.9    32,847
     every net again
21   rebuilt on budgets.tcl (first   GDS        +29.3     0         -1.2       0         0    4,198.0    32,904
     set); ECO: port register
     clock buffer, placement
     estimates under extracted
     parasitics
22   rebudgeted port set; ECO hold   GDS        -12.0     -173.9    +3.6       0         0    4,364.8    35,195
     margin 20 ps
23   ECO: setup margin 20 ps,        GDS        +16.0     0         +2.3       0         0    4,371.3    35,283
     ``scan_out`` at the shift hold
     budget, then threshold-voltage
     swaps on the rerouted lane's
     own extraction
27   rebuilt on a new machine        GDS        +16.0     0         +2.3       0         0    4,371.3    35,283
     (build inputs of f103fca);
     sign-off record unchanged
30   1.1 RTL with the configuration  GDS        +9.1      0         -13.4      0         0    4,360.5    35,090
     broadcast repair; setup repair
     by sizing only
30b  run 30 with the ECO's second    GDS        -0.3      n/a       -0.4       0         n/a  4,361      35,093
     round (work tree, partly by
     hand); res_score port loop
31   ECO's second round on           GDS        +5.3      0         +2.7       0         0    4,362.6    35,119
     extraction without the nets
     it changed, port pass (make
     signoff of 259f2cc)
===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======

Run 31 is the current lane, on the 1.1 RTL, and passes its recorded sign-off run (SIGNOFF PASS,
runs/isc_run31.rst). Run 23, on the 1.0 RTL, passed its whole sign-off run (runs/isc_run23.rst).
Run 22, the first on the rebudgeted port set (runs/isc_run22.rst), was open on slack alone
(shift output hold -13.8 ps at FF on scan_out besides the figures in the table). Run 21 (runs/isc_run21.rst) missed one hold path by 1.2 ps at FF. Run 20 missed its whole sign-off run on one port register's clock skew
(45.0 ps against 41.7 ps), which run 15 passed; run 14 missed it on shift setup (-18.7 ps) and
scan-enable slew (runs/isc_lane_route.rst for runs 13 to 15, runs/isc_run20.rst for run 20). Lane
runs take the number of the top run that they feed from run 20 on, so there are no lane runs 16
to 19. Runs 14 and 15 take
area and cells from the sign-off run. Runs 1 to 9 are at ``OC_WIDTH`` 8 unless stated. The records
give the details: the synthesis record for runs 1, 7, 8 and 9, the scan record for run 3, the
scan enable record for runs 4 and 5, and the placement record for runs 10 and 11. Runs 5 and
6 differ by the floorplan's tap estimate (a 0.27 um lower core) and by the driving cell that
``func.sdc`` gives every input from run 6 on. The RTL set ``OC_WIDTH`` to 6 between runs 6
and 10.

Top
---

The top runs on 4 threads. Area and cells leave out taps and the lanes. Runs 1 to 3 used a
placeholder lane abstract, so their figures are estimates of an estimate.

===  ==============================  =========  ========  ===========  =========  ========  ===  =========  ======
Run  Change                          Stage      WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC  Area um2   Cells
===  ==============================  =========  ========  ===========  =========  ========  ===  =========  ======
1    placeholder lane                placed     -346.9    -34,058.1    +22.7      n/a       n/a  3,811.8    25,302
2    same database, scan paths cut   placed     -107.0    -31,325.7    +22.7      n/a       n/a  3,811.8    25,302
3    fences released, routability    placed     -122.9    -65,421.3    +20.0      n/a       n/a  3,762.2    24,573
     off
4    real lane abstract              placed     -234.1    -104,222.9   +32.5      n/a       n/a  3,794.7    25,478
5    M4/M5 wire parasitics           placed     -218.4    -109,001.2   +32.2      n/a       n/a  3,737.1    24,802
6    queue fence                     placed     -68.8     -10,343.6    +23.9      n/a       n/a  4,026.8    27,000
7    queue and hub fence             placed     -121.2    -32,606.1    +32.3      n/a       n/a  3,892.4    26,367
8    queue fence, select fence       placed     -296.6    -18,904.2    +22.1      n/a       n/a  3,903.0    26,167
9    lane 93.69 um tall              placed     -99.5     -14,363.2    +21.5      n/a       n/a  4,026.3    27,084
10   scan-port multicycles, 10%      placed     -12.7     -144.7       +25.4      n/a       n/a  4,018.8    26,976
     lane derate
11   RTL: queue, room, ingress       placed     -33.7     -66.9        +12.2      n/a       n/a  4,042.2    26,862
     (first try)
12   RTL: due a cycle ahead, masked  placed     +7.8      0            +12.2      n/a       n/a  3,961.1    26,322
     repeaters
13   new flow SDC, 16 chains,        global     -1,358.2  -88,478.1    -149.4     0 after   n/a  n/a        n/a
     trees, lanes on the track grid  route                                        30 extra
14   spine at 50% of the tracks      global     -161.1    -37,189.3    -82.0      0 after   164  4,519.9    30,289
     (42.39 um)                      route                                        6 extra
15   trunks' double width on M6      detailed   n/a       n/a          n/a        n/a       n/a  n/a        n/a
     and M7 only (trial)             route
16   run 14 from the trees with      detailed   -163.8    -23,863.9    -170.8     0 after   0    n/a        n/a
     run 15's trunk rule; ECO        route                                        6 extra
     stopped (DRT-1231)
17   far leaves on their own         global     -109.9    -6,832.6     -48.1      0 after   n/a  n/a        n/a
     branch, gate_ready fence and    route                                        6 extra
     pin buffer (trial)
18   run 17's fixes, lane run 14;    detailed   -96.0     -13,040.5    -54.2      0 after   0    n/a        n/a
     ECO killed (out of memory)      route                                        9 extra
19   lane run 15, setup and hold     GDS        -63.1     -669.0       -15.9      0 after   0    4,664.3    31,749
     ECO                                                                          7 extra
20t  new RTL, scan enable tree,      clock      -807.0    -7,099.5     -0.8       n/a       n/a  n/a        n/a
     lane-first chains, lane pin     tree
     chains (trial, lane run 15)
20   lane run 20; chains from the    GDS        -29.1     -429.6       -13.4      0 after   0    4,692.4    31,826
     nearest lane, trees sized on                                                 12 extra
     SS and FF, ECO with slew
     repair routing every net
21   lane run 21; lane mean          GDS        -29.8     -616.2       -36.6      0         0    4,849.1    33,466
     insertion measured, a buffer
     at every lane pin, ECO trims
     the lane chains on extracted
     parasitics
23   lane run 23 (inputs held to     GDS        +13.6     0            -5.4       0         0    5,359.9    37,028
     80 ps); repeaters on wires
     over 100 um; ECO on freshly
     written constraints, then
     threshold-voltage swaps
23r  run 23's database; second ECO   GDS        +15.0     0            +0.3       0         0    5,376.8    37,260
     round (SLVT hold buffers, a
     clock pin buffer, all nets
     rerouted), then a threshold-
     voltage round with registers
24   clean make signoff of commit    GDS        +14.2     0            -1.9       0         0    5,354.7    37,265
     e39159b: the three ECO rounds
     in one stage
25   clean make signoff of commit    GDS        +10.6     0            +0.6       0         0    5,358.7    37,296
     f103fca: slew repair in the
     second round, SLVT registers
     on its hold endpoints, slew
     pass in the last round
26   clean make signoff of commit    GDS        +10.6     0            +0.6       0         0    5,358.7    37,296
     747d993 (build inputs of
     f103fca), sign-off runs in
     the target
27s  release 1.0's top rebuilt       GDS        n/a       n/a          n/a        n/a       n/a  n/a        37,296
     from commit cbcbbf2 (make
     start), the start of 1.1;
     its ECO rounds equal run 25's
27   release 1.1: class enable       ECO        n/a       n/a          n/a        n/a       n/a  n/a        n/a
     ECO on run 27s (92 cells,
     16 slew buffers, 1 hold
     buffer), routing not finished
28   release 1.1: ECO on run 27s,    GDS        +10.4     0            +0.8       0         0    n/a        37,405
     held route of 455 nets,
     threshold-voltage round
     (make signoff of 84ae6c4)
29   release 1.1: held nets near     GDS        +11.2     0            +0.9       0         0    n/a        37,405
     the routed ones kept as FIXED
     wiring, so that the router
     checks every rule against
     them (make signoff of f4f651c)
30   release 1.1 with the            GDS        +9.1      0            -12.7      0         n/a  n/a        38,953
     configuration broadcast
     repair, both levels from
     synthesis on the first lane's
     views; flow reports only
31   touch-up on extraction          GDS        +15.8     0            -3.0       0         0    5,442.9    38,591
     without the nets it changes,
     on the lane of run 31; one
     register's clock late behind
     its clock-pin buffer
32   capture stage: clock buffer     GDS        +15.8     0            +3.0       0         0    5,442.9    38,591
     and capture register flavour
     swaps for the late port
     register (make signoff of
     d07065d on run 31's build)
===  ==============================  =========  ========  ===========  =========  ========  ===  =========  ======

Runs 21 and 23 give their sign-off runs' figures and their cell counts from
scripts/check_slvt.tcl (runs/isc_run21.rst, runs/isc_run23.rst). Run 23 reached global routing at
-96.1 ps and, with the long-wire repeaters, -63.4 ps (566 endpoints) before detailed routing; its
whole sign-off run is open on row input hold (73 endpoints) and one clock pin's slew. Run 23r
is run 23's database with the second and third ECO rounds, each run by hand on that build with
the scripts of commit ``5041101``; its whole sign-off run passes every check but the record and
the removal of its pending slack row. Run 27 (runs/isc_run27.rst) is release 1.1's first build: run 27s is release 1.0's top rebuilt by
``make start``, equal to run 25 by ``scripts/check_start.sh``, and run 27 the class enable ECO on
it, whose route did not converge. Run 28 (runs/isc_run28.rst) is the ECO with the held route,
built by ``make signoff`` of ``84ae6c4`` on run 27's saved lane and start stages: its setup and
hold are flat timing's (``scripts/flat_timing.sh``), its cell count from
``scripts/check_slvt.tcl``, and its DRC column the router's; sign-off's ``routing`` check reads
226 spacing violations beside the rerouted nets. Runs 30 to 32 lay out release 1.1 from
synthesis at both levels. Run 30 (runs/isc_run30.rst) gives its flow's reports. Run 31
(runs/isc_run31.rst) failed its sign-off run on one port register, and run 32
(runs/isc_run32.rst), on run 31's build with a stage added after the ECO, passes its recorded
sign-off run (SIGNOFF PASS), with flat timing. Both give their sign-off runs' figures and their
cell counts from scripts/check_slvt.tcl. Run 29 (runs/isc_run29.rst) is the same ECO
with the held nets near the routed ones kept as FIXED wiring, on run 28's saved lane and start
stages; its setup and hold are flat timing's, and sign-off's ``routing`` and ``drc`` pass. Runs 24, 25 and 26 are clean builds by ``make signoff``, each
stage run whole (runs/isc_run24.rst, runs/isc_run25.rst, runs/isc_run26.rst); their figures are their sign-off
runs', their cell counts from scripts/check_slvt.tcl. Run 22 had
only the timing checks of sign-off (runs/isc_run22.rst) and has no row here. Run 20t is the trial of run 20 in a scratch folder, on lane run 15's views, with equal slices
of flops for the chains (its -807.0 ps is a chain hop from a lane to a flop 1 mm away); run 20
gives its sign-off run's figures (setup at SS and hold at FF, functional mode) and its top cell
count from scripts/check_slvt.tcl; runs/isc_run20.rst has both.
The records give the details: runs/isc_top_placeholder.rst for runs 1 to 3,
runs/isc_top_queue.rst for runs 4 to 8 and runs/isc_top_place.rst for runs 9 to 11 and runs/isc_top_rtlfix.rst for runs 11 and 12.
runs/isc_top_route.rst records runs 13 to 15, runs/isc_top_final.rst runs 16 to 19. Runs 16 to
18 give their global routing figures, run 19 its sign-off run's (setup at SS and hold at FF,
functional mode). Run 16's DRC figure is its detailed router's; its ECO stopped before a
final database. Their global routing figures come from the
router's parasitics, hold at FF. Run 14's DRC count is the detailed router's after 15 of its
iterations, when this pass ended with the router still running.
