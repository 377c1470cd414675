Run 29: release 1.1, held wires checked against every rule
==========================================================

Run 29 is ``make signoff`` of commit ``f4f651c`` on run 28's build (same machine, ``build/``
kept). The ECO stage was built by ``make top-final`` on that commit's working tree before the
commit, and ``make signoff`` found the lane, the start and the ECO's top up to date by content
(``top-build passed in 33 s``). The lane runs on 8 threads, the ECO's edits on 8, its route on 4
and the top's other stages on 4.

Cause of run 28's failures
--------------------------

Run 28's top failed sign-off's ``routing`` check (226 violations) and ``drc`` (161 corner
markers), all where rerouted wires pass held ones (runs/isc_run28.rst). The held route had made
every held net a special net. The detailed router reported 0 violations on those wires, while
sign-off's ``routing`` check, which runs the router's own checker (``check_drc``) on the final
database where every net is a regular net again, found 226: the router does not measure corner
spacing, end-of-line or cut spacing between its wires and special wires. The source of the
router's checker was not read to find the line that skips them.

Change
------

``flow/isc_top/held_route.py`` now holds nets by wiring type, not by making them special:

1. Each held net's wires are read and written again as FIXED wiring. The router's reader marks
   such a net fixed (OpenROAD's router source, ``io::Parser``), and with a fixed net present each
   of its iterations only routes and repairs, without ripping up every net in a region (``FlexDR::main``);
   its checker measures FIXED wires as regular nets' wires. Each rewritten wire is compared with its start wire shape by shape;
   the clock tree's non-default rules are kept.
2. After the global route, each held net with no shape within 1.0 um (``HELD_NEAR``) of a routed
   net's guides becomes a special net as before: no routed wire comes near it.
3. The rest is as in run 28: only violations on routed nets count, the routed wires are copied
   into the placed database and compared, and the start's fill goes back.

Step 2 keeps the router's time down. On run 28's placed database with every held net FIXED, the
router's first iteration took 18 min 35 s at 8 threads (21 GB, 2,441 violations), and the trial
was stopped in the second. A trial with 20 nets dropped on a copy of the start, with step 2,
routed clean after two iterations (74, then 0) in 9 min at 4 threads.

ECO stage
---------

The edits are those of run 28 (92 cells, 16 slew buffers, one hold buffer, 109 new cells, no
start cell moved, 158 nets to route of which 49 had wires). Held route: 455 nets routed (158
touched, 297 start nets near new cells); of the 38,016 held nets, 10,119 kept FIXED wiring and
27,897 became special. The router's violation count after each iteration, 30 min 20 s at 4
threads, 15.8 GB at its peak:

::

   [INFO DRT-0199]   Number of violations = 2357.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   HELD: 0 violations on routed nets, 0 among held nets alone
   HELD: copied the wires of 455 nets into the ECO's database
   HELD: 266624 start fill cells put back, 141 under new cells left out

Threshold-voltage round on the routed ECO's own extraction:

::

   ECO VT: 649 swaps to a faster flavour and 601 to a slower one; setup WNS 6.1 to 11.0 ps,
   hold WNS 0.8 to 0.8 ps; SLVT 4400 of 37405 cells

The flow's final report (one corner a session, functional mode): setup +8.5 ps at SS, hold
-0.5 ps at FF, as in run 28.

Sign-off of run 29
------------------

``make signoff`` (16:34 to 17:51) passed 16 of its 17 steps: the lane's recorded run (SIGNOFF
PASS, 28 passed, 973 s), every own check at both levels and flat timing. The top's recorded run
failed only ``levels`` ("no run of its own has judged this GDS" for ``isc_lane``), and its power
read 18.8 mW: with the ECO's stages already built, the top's run started at once, beside the
lane's, which empties its folder when it starts, so the top read no lane run. ``routing`` passed
with 0 violations and ``drc`` with 0 judged markers in that run. ``scripts/signoff_all.sh`` now
starts the top's run only after the lane's. The top's recorded run was then repeated alone on
the same build (``signoff run signoff/isc_top.toml -j 8 --record``, 58 min), beside the lane's
release-bar run:

==========================  ===============================================  ===================
Run                         Verdict                                          Time
==========================  ===============================================  ===================
``isc_lane`` recorded       SIGNOFF PASS, 28 passed                          973 s
``isc_lane`` release bars   SIGNOFF PASS, 29 passed                          18 min
``isc_top`` recorded        SIGNOFF PASS, 30 passed                          3,856 s (``drc``)
``isc_top`` release bars    SIGNOFF PASS, 31 passed                          61 min
==========================  ===============================================  ===================

Figures of the top's recorded run, against release 1.0's top (run 25):

==============================  ======================  ======================
Figure                          Run 25 (1.0)            Run 29 (1.1)
==============================  ======================  ======================
Setup, func, SS                 +10.6 ps                +11.2 ps
Hold, func, FF                  +0.6 ps                 +0.9 ps
Setup, shift, SS                +753.0 ps               +755.7 ps
Power, TT, workload             179.3 mW                179.3 mW
Timed endpoints                 32,673                  32,713
IR drop, VDD                    1.38%                   1.38%
Wire length                     757,145 um              761,385 um
Port register skew, clk         37.8 ps                 37.8 ps
``routing`` violations          0                       0
``drc`` judged markers          0                       0
==============================  ======================  ======================

``frozen``: 109 cells added, 0 removed, 90 resized, 0 moved, 443 nets rerouted; placement, pins,
pin order and outline unchanged. ``equiv`` proves the ECO's netlist against the 1.1 RTL
synthesized alone (24,314 cells), and ``rtl`` the 1.1 RTL. ``drc`` left 301,103 markers in rules
that stock blocks break too, which the tool does not judge.

Own checks and flat timing (``make signoff`` steps): top floorplan, routed keep-out, SLVT 11.76%
of 37,405 cells, scan shift of 16 chains (1,687 to 2,160 flops, 5,977 top flops), the four-state
reset simulation, and the lane's floorplan, routed, SLVT and scan shift checks, all PASS. Flat
timing of the ECO's top with the eight lanes: func setup +11.2 ps at SS, hold +0.9 ps at FF,
shift setup +732.6 ps; lanes 24.2 ps apart at SS, the worst (``u_lane1``) 39.1 ps from the top's
registers. doc/instance_slack.rst was written again from that run.

The top's release-bar run followed alone on the same build (``signoff run
signoff/isc_top.toml -j 8 --release --out build/signoff_release/isc_top``, 19:00 to 20:00):
SIGNOFF PASS isc_top, 31 passed, with the same figures as the recorded run.
