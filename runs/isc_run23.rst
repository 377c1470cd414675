Lane run 23 and top run 23: closing on the rebudgeted set
=========================================================

Lane run 23 is lane run 22 from its routed database on, with the ECO of commit ``2ea2cb7``
(setup margin 20 ps, ``scan_out`` timed at the shift hold budget of -87 ps) and the
threshold-voltage round of commit ``d852ded``. Its views carry the input transition limit of
commit ``4568d7f``. Top run 23 is built from synthesis on those views.

Lane run 23
-----------

Whole sign-off run, recorded with ``--record`` (commit ``7d25863``):

::

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
Lane, sign-off                 Run 22           Run 23
=============================  ===============  ===============
func setup, SS                 -12.0 ps         +16.0 ps
func hold, FF                  +3.6 ps          +2.3 ps
shift setup, SS                +686.3 ps        +682.2 ps
shift hold, FF                 -13.8 ps         +2.3 ps
Port register skew             28.4 ps          24.3 ps
Clock skew, slew               n/a              37.9 ps, 34.0 ps
IR drop                        0.27%            0.27%
Power (TT)                     20.1 mW          20.07 mW
Placed cells                   35,195           35,283
Cell area                      4,364.8 um2      4,371.3 um2
Utilization                    56.1%            56.1%
=============================  ===============  ===============

Setup lost in the reroute
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repaired setup to +20.0 ps in its own view (its setup margin) and hold to +0.7 ps on
``res_score`` outputs, where it stopped (RSZ-0064). After it had routed every net again, the
flow's own report (``func.sdc``, one corner at a time, the extraction of the final database) read:

::

   Timing at slow with func.sdc: setup WNS -8.5 ps, TNS -54.1 ps, 22 endpoints failing; hold WNS 33.0 ps
   Timing at fast with func.sdc: setup WNS 97.3 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -0.8 ps

The misses were the output ``res_score[119]`` (-8.5 ps) and ``cfg_data[22]`` into
``u_lane_config/weight_data[22]`` (-5.5 ps), whose paths carry two and six hold buffers, and hold
on ``res_score`` outputs at FF. Two causes, read from the paths and a probe:

* The ECO times nets that it changes on placement estimates; every other net keeps its
  extracted parasitics until the reroute.
* The ECO session loads both corners, and ``at_mean_arrival`` then picks one reference register
  for both. On the rerouted database that session read setup -1.5 ps where the session of one
  corner read -8.5 ps.

The fix is a round after the reroute (``flow/scripts/eco_vt.tcl``, commit ``d852ded``). It
extracts the rerouted database and swaps cells between flavours of the same footprint (R, L,
SL), which needs no new routing. Cells on paths within 30 ps of the setup limit go faster and
cells on paths within 4 ps of the hold limit go slower. A swap stays only if its path gains and
the other check keeps its floor. The margins allow for the two-corner session's offsets. On this
lane it made 943 swaps to a faster flavour and 406 to a slower one, and the flow's report then
read:

::

   Timing at slow with func.sdc: setup WNS 8.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 33.0 ps
   Timing at fast with func.sdc: setup WNS 103.7 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 0.9 ps

Sign-off, on its own extraction, read +16.0 ps and +2.3 ps. After the round 8,291 of the lane's
35,279 cells are SLVT (23.5%, in the round's own count); the round stops at 30%.

The round was first run by hand on the routed database of the ECO stage, and its stamp was set
by hand after it. The ECO stage had written its database and then stopped with a Tcl error,
because its script file was edited while the stage ran. A clean build runs the whole stage.

Lane input transition limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat run 22 read ``crop_word[11]`` of lanes 3 and 7 at 931 ps of slew, behind a long top wire
with no buffer, and -59.2 ps of setup, where the top's sign-off read +101.4 ps on the same pins.
The lane's Liberty views give each input's setup and hold as scalars, taken at an ideal slew.
From commit ``4568d7f`` the abstract stage gives every data input of each view a transition
limit of 80 ps (``flow/scripts/lib_input_limit.py``), so that the top's repair buffers such wires
and its electrical check judges them. The kit's SS table gives a BUFx2 (RVT, 2.88 fF) 52.3 ps
behind an 80 ps input and 31.6 ps behind 10 ps, so the views' error stays about at the lane
ECO's 20 ps setup margin.

Top run 23
----------

Top run 23 is built from synthesis on lane run 23's views. Three of its stages were run more than
once; each change below went into the flow before the stage ran again.

Long wires at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lane inputs' transition limit, placement's repair inserted 1,132 buffers in 556 nets for
slew. The post-tree repair then met setup in its own view (+1.1 ps, placement estimates), and
global routing read:

::

   Timing at slow with func.sdc on 5_1_grt.odb
   setup WNS -96.1 ps, TNS -11924.5 ps, 578 endpoints failing; hold WNS -0.2 ps

The worst path was ``u_crop_broadcast/lane_crop_word[8]`` into ``u_lane4/crop_word[8]``, with
136 ps in one wire behind an ``INVx4``, then 88.8 ps in the ``BUFx3`` at its far end. The top has
no repair after global routing, and its ECO only sizes cells, so no later step buffers such a
wire. From commit ``75b06cb`` the post-tree hook first gives every signal wire longer than
100 um repeaters (``repair_design -max_wire_length 100``; 2,629 buffers in 2,393 nets). Global
routing then read -63.4 ps at SS (566 endpoints, no overflow): crop bus into lanes 4 and 0,
``res_ready`` into lane 7, and row ingress inputs. Detailed routing was started on it. The
closing notes give 20 to 45 ps of gain from global to detailed routing on this kit, and the
ECO's setup repair with a 20 ps margin comes after that.

Input port margins in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO on this route carried 20 ps more hold and 10 ps more setup uncertainty on the
input port registers (commit ``9436090``), for the row input hold that runs 21 and 22 missed. Its
hold repair stopped at -31.8 ps in its own view on ``u_row_ingress/input_time[5]`` (RSZ-0064).
A probe of that path on the routed database before the ECO (one corner a session, the
functional constraints) read:

::

   hold at FF:  reference register clock 486.1 ps, capture clock 557.4 ps, required 569.5 ps, slack -7.8 ps
   setup at SS: reference register clock 846.9 ps, capture clock 739.7 ps, required 1515.2 ps, slack +54.3 ps

An input path is timed against a reference register's clock, so it pays the tree's whole
early-late spread (71.3 ps at FF, 107.2 ps at SS on this path). Hold needs about 83 ps of data
delay at FF, and setup allows about 218 ps at SS. The hold buffers take about 2.2 times as long
at SS as at FF, so with 30 ps more on both sides there was no room left. The extra margins were
taken out (commit ``874e343``), and the ECO was stopped during its reroute and run again.

Stale reference register
~~~~~~~~~~~~~~~~~~~~~~~~

The second ECO, with the level's margins alone, stopped its hold repair at -6.1 ps on
``u_row_ingress/input_time[8]`` after 10 hold buffers, with its setup repair ending on row ingress
inputs. Its sessions read the constraints that the flow wrote after the trees, which time every
port from the register chosen then: ``u_result_collect/repeat_score[201]`` for 542 ``clk`` port
constraints on run 23. The routed top, read with its extraction, chooses
``u_result_collect/capture_score[153]``; sign-off also chooses on its own extraction. That ECO
was stopped during its reroute as well. From commit ``6668e1f``, ``flow/isc_top/fresh_sdc.tcl``
reads the flow SDC on the routed database and its extraction and writes ``5_route.sdc`` again,
before the ECO and again before its threshold-voltage round. The third ECO ran with it. Its
setup repair reached +20.0 ps in its own view (835 cells resized). Its hold repair stopped at
-7.8 ps on ``u_row_ingress/input_data[22]`` (338 hold buffers, RSZ-0064), where the row input
paths had no setup slack left.

The lane's ECO still reads the constraints that its flow wrote after the tree. Lane run 23 passes
all the same, and the fix changes the lane, so it waits for the next lane build.

The first round's last steps on the third ECO: the threshold-voltage round made 346 swaps to a
faster flavour and 265 to a slower one (its view: setup 5.0 to 13.5 ps, hold -7.9 to -5.5 ps),
and the flow's report on the finished top read setup -0.8 ps at SS (21 row ingress endpoints)
and hold +4.6 ps at FF, with the reference register chosen before the extraction is read.

Whole sign-off run on top run 23 (first round):

::

   OPEN  slack        28 of 30 items passed, 236 s
           fail hold/func/FF: -0.005375 ns (at least 0), row_data[39] to u_row_ingress/input_data[39]$_DFF_P_/D; 73 of 13235 endpoints miss, by 0.1556 ns in all
           fail hold/shift/FF: -0.005375 ns (at least 0), row_data[39] to u_row_ingress/input_data[39]$_DFF_P_/D; 73 of 19212 endpoints miss, by 0.1556 ns in all
   OPEN  clocks       14 of 16 items passed, 397 s
           fail slew/func/TT: 85.447 ps (at most 60), u_decision/compare_time[18]$_DFFE_PP_/CLK; 1 of 5970 pins over
           fail slew/shift/TT: 85.447 ps (at most 60), u_decision/compare_time[18]$_DFFE_PP_/CLK; 1 of 5970 pins over
   PASS  drc          3 of 3 items passed, 2157 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row isc_top:levels: remove the row
   SIGNOFF FAIL isc_top (not signed off): 26 passed; failed: levels, record; open: slack, clocks

Against run 21, the top's last whole sign-off run:

=============================  ===============  ===============
Top, sign-off                  Run 21           Run 23
=============================  ===============  ===============
func setup, SS                 -29.8 ps         +13.6 ps
func hold, FF                  -36.6 ps         -5.4 ps (73 row ingress endpoints)
shift setup, SS                +805.5 ps        +763.8 ps
Port register skew             87.9 ps          31.7 ps (limit 41.7 ps)
Clock slew, TT                 not recorded     85.4 ps on one pin (limit 60 ps)
Slew pins over the limit       9                0, lane inputs held to 80 ps
IR drop                        1.72%            1.54%
Power (TT)                     178.5 mW         179.3 mW
Placed cells (top's own)       33,466           37,028
Cell area                      4,849.1 um2      5,359.9 um2
Utilization                    69.0%            69.2%
DRC, LVS, routing              clean            clean
=============================  ===============  ===============

The levels check passes with lane run 23 signed off; its pending row was stale and is removed.
The own checks pass on the final database of run 23 (first round): floorplan and channels,
routed layers and keep-out, SLVT share (10.1% of the top's 37,028 cells), scan shift of the lane's 2 chains and the top's 16, and
the four-state reset simulation (``/var/cache`` logs, not committed).

Flat timing of run 23 (first round), before the top's sign-off extraction was at hand
(``FLAT_DIR=build/flat23pre``, lane run 23's sign-off layout, the top's flow netlist and SPEF):

::

   Mode   Corner | Setup WNS         TNS   Fail |  Hold WNS         TNS   Fail | Port set. Port hold
   func   slow  |       9.7         0.0      0 |      25.8         0.0      0 |       9.7      46.4
   shift  slow  |     743.5         0.0      0 |      25.8         0.0      0 |     743.5      46.4
   func   fast  |     172.1         0.0      0 |      -5.4      -155.6     73 |     305.8       6.6
   shift  fast  |    1406.9         0.0      0 |      -5.4      -155.6     73 |    1406.9       6.6
   Lanes' mean clk: 24.4 ps apart at SS (19.2 at FF), worst lane 36.2 ps from the top's registers

Every lane port path meets timing across all eight instances: the worst port setup slack is
+9.7 ps at SS (lane 7, ``rst_n``), against -59.2 ps on ``crop_word[11]`` in flat run 22.
Hold misses only on the top's own row inputs, as the top's sign-off does. Flat timing on both
levels' sign-off layouts and extraction (``build/flat``) read the same figures, and
``scripts/instance_slack.tcl`` wrote doc/instance_slack.rst from it: every instance's ports pass
in both modes, the worst at +9.7 ps of setup at SS (lane 7, ``rst_n``) and +6.6 ps of hold at FF
(lane 1, ``res_score[17]``).

Second ECO round (trials)
~~~~~~~~~~~~~~~~~~~~~~~~~

The two misses of the first round call for a small second round on its database
(``flow/isc_top/eco_round2.tcl`` with ``flow/isc_top/eco_touchup.tcl``, through ``eco_hold.tcl``):

* A register clock pin over 80 ps of slew at SS gets a ``BUFx4_ASAP7_75t_L`` of its own at the
  pin: ``u_decision/compare_time[18]/CLK``, 88.8 ps at SS in the ECO's view.
* On each path with hold under 1 ps, the hold repair's ``BUFx2`` buffers in R or L become SLVT,
  the same footprint. In the kit's tables (1.44 fF, 10 ps input slew) ``BUFx2_ASAP7_75t_R`` takes
  11.3 ps at FF and 24.4 ps at SS, and ``BUFx2_ASAP7_75t_SL`` 10.8 and 17.3 ps, so each swap gives
  about 7 ps of setup at SS for 0.5 ps of hold at FF. Endpoints still under 1 ps of hold that
  have at least 20 ps of setup get one ``BUFx2_ASAP7_75t_SL`` more before the data pin.
  The hold repair then runs with a margin of 2 ps.

Trials on the first round's database, none finished:

* With the hold repair restricted to ``BUFx2_ASAP7_75t_SL``, it inserted 2 buffers and stopped at
  -5.5 ps on ``row_data[39]`` (RSZ-0064), which has +21.0 ps of setup at SS.
* Extra buffers alone, with no swaps, mended 26 endpoints. The rest had under 20 ps of setup,
  and the hold repair after it stopped at -4.5 ps on ``input_data[17]``.
* Swaps and extra buffers: 562 hold buffers made SLVT and 96 endpoints buffered. The hold repair
  then brought every endpoint to +1.0 ps or more in the ECO's view (135 buffers more). Its
  reroute of the touched nets and their neighbours stopped after 35 minutes with DRT-1231 on
  ``u_result_collect/capture_score[340]/SI``, a pin that the round had not touched.
* The same round with every net rerouted routed clean (0 violations after the 6th stubborn-tiles
  iteration). The finished top then had the timing checks of sign-off only
  (``--only slack,clocks,electrical``, no whole run):

::

   PASS  electrical   13 of 13 items passed, 76 s
   OPEN  slack        27 of 30 items passed, 76 s
           fail setup/func/SS: -0.007545 ns (at least 0), row_data[63] to u_row_ingress/input_data[63]$_DFF_P_/D; 1 of 13235 endpoints miss
           fail hold/func/FF: -0.002478 ns (at least 0), u_decision/compare_event[4]$_DFFE_PP_/QN to u_decision/compare_time[18]$_DFFE_PP_/SI; 2 of 13235 endpoints miss
           fail hold/shift/FF: -0.002478 ns (at least 0), u_decision/compare_event[4]$_DFFE_PP_/QN to u_decision/compare_time[18]$_DFFE_PP_/SI; 2 of 19212 endpoints miss
   FAIL  clocks       16 of 17 items passed, 226 s
           fail pending/*: nothing fails under the pending row isc_top:clocks: remove the row

  The row input hold misses (73) and the clock slew pin are gone. Left: one row input at -7.5 ps
  of setup at SS, and hold -2.5 ps on the scan input of the register whose clock pin got the
  buffer. Flat timing, the whole sign-off run and the own checks were not run on this database.
  The ``isc_top:clocks`` pending row is removed, and ``isc_top:slack`` gives these figures.

The trials' scripts that failed were changed before the next trial, and only the last version
is in the flow (commit ``87f7520``). The ECO stage of ``flow/isc_top/rules.mk`` runs this
round after the threshold-voltage round. No build of the whole stage with it has run yet.

Third round: threshold voltage after the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round routes every net again, so its last repairs are judged on estimates, and the
reroute moves every wire. Its two misses sit on paths where a threshold-voltage swap suffices:

* ``row_data[63]`` (setup -7.5 ps at SS) runs through ``BUFx2`` and ``BUFx3`` hold buffers in R.
* The scan input of ``u_decision/compare_time[18]`` (hold -2.5 ps at FF) is fed from
  ``u_decision/compare_event[4]`` through three ``BUFx2_ASAP7_75t_R``, which have no slower
  flavour. A probe on the same database, in a session of one corner with sign-off's constraints
  and extraction, swapped the launch register from ``SDFHx1_ASAP7_75t_L`` to ``_R``: the worst
  hold of its paths went from -2.478 ps to +9.5 ps at FF, and the design's worst hold at FF was
  then +0.334 ps, on another endpoint. The register's own paths kept over 500 ps of setup in the
  ECO's session of both corners.

From commit ``5041101`` the ECO stage ends with a third round: extraction of the second
round's database, its constraints written again (``fresh_sdc.tcl``) and ``eco_vt.tcl`` once more
(``flow/isc_top/eco_round3.tcl``), with registers allowed to go one flavour slower in the hold
pass. Two faults of ``eco_vt.tcl`` showed on the way, both fixed in that commit:

* Its check of the design's setup WNS read -1993.9 ps right after the register's swap, where a
  fresh session read +15.6 ps, and refused the swap. The incremental timing update after a
  register's master changes gives a false WNS. A read more than 50 ps under the bound is now
  taken again after a full update. A full update on every refusal took over 10 minutes in the
  hold pass alone, so it is kept to those reads.
* Its per-cell guards converted slacks that ``get_property`` gives in ps a second time, so that
  they took any positive slack (runs 23 and before). They are now written as positive slack,
  as they acted.

On the second round's database (by hand, ``5_route.odb`` of build run 23), the round made 489
swaps to a faster flavour and 503 to a slower one; its own view went from setup -6.9 ps and
hold -2.5 ps to +15.6 ps and +0.7 ps. A session of one corner with sign-off's constraints and
its extraction of the same routing (a threshold-voltage swap changes no wire) read:

::

   Corner  Setup WNS (func)  Hold WNS (func)  Endpoints under 2 ps
   SS      +14.9 ps          +22.7 ps         0
   FF      +167.9 ps         +0.3 ps          0

A first try with the round's setup floor at 8 ps (in place of 16 ps or the WNS before the pass)
gave 673 slower swaps and setup +8.0 ps in its own view, and kept the hold miss, since the false
WNS still refused the register. That floor is not in the flow.

The finished top (``do-finish`` and ``do-gds`` by hand on that database), whole sign-off run at
six cores (``signoff run signoff/isc_top.toml -j 6``, about 65 minutes, 3,671 s of them in drc):

::

   SIGNOFF FAIL isc_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row isc_top:slack: remove the row
   FAIL  record       14 of 17 items passed
           fail hold_slack_ns: 0.000334, recorded as -0.03662 (within 0.0167)
           fail setup_slack_ns: 0.01495, recorded as -0.029808 (within 0.0167)
           fail cell_area_um2: 5376.8, recorded as 4849.1 (within 97)

Every timing item passes. The two failures are housekeeping: the slack row of signoff/pending
(removed in commit ``e39159b``) and the figures of runs/signoff.csv, which still hold top run
21's, since no top run has been recorded. Its figures:

==============================  =====================================================
Top, sign-off                   Run 23, ECO rounds 2 and 3
==============================  =====================================================
func setup, SS                  +14.9 ps (``row_time[10]`` to ``input_time[10]``)
func hold, FF                   +0.3 ps (``row_data[96]`` to ``input_data[96]``)
func hold, SS; TT               +22.7 ps; +15.5 ps
shift setup, SS                 +762.4 ps (``scan_en`` to ``u_lane4/scan_en``)
shift hold, FF                  +0.3 ps
Output setup, SS; hold, FF      +121.4 ps (``gate_valid``); +45.6 ps (``s_axi_rresp[1]``)
Port register skew              ``clk`` 30.3 ps at SS, ``aclk`` 4.5 ps
Clock slew                      30.7 ps at TT, none of 5,970 pins over 60 ps
Electrical                      no pin over; worst slew 60.3 ps at SS (``u_lane1/cfg_data[14]``, limit 80 ps)
IR drop                         VDD 1.54%, VSS 1.33%
Power (TT)                      179.3 mW
Cells, cell area                37,260 (scripts/check_slvt.tcl), 5,376.8 um2
SLVT share                      11.35% (scripts/check_slvt.tcl)
Coverage; mutants               99.76% lines, 99.35% branches; 90% all, 90% control
DRC, LVS, routing               pass
==============================  =====================================================

Own checks on the same final database: scripts/check_top_floorplan.tcl, check_routed.tcl and
check_slvt.tcl pass, the top's scan shift (16 chains, two seeds) passes and the four-state reset
simulation passes. The lane's own checks of run 23 stand (unchanged lane).

Flat timing of both sign-off layouts (``scripts/flat_timing.sh``, ``build/flat``):

::

   Mode   Corner | Setup WNS         TNS   Fail |  Hold WNS         TNS   Fail | Port set. Port hold
   func   slow  |      10.0         0.0      0 |      22.7         0.0      0 |      10.0      57.0
   shift  slow  |     742.1         0.0      0 |      22.7         0.0      0 |     742.1      57.0
   func   fast  |     167.9         0.0      0 |       0.3         0.0      0 |     300.2      15.6
   shift  fast  |    1406.1         0.0      0 |       0.3         0.0      0 |    1406.1      15.6
   Lanes' mean clk: 24.4 ps apart at SS (20.5 at FF), worst lane 25.9 ps from the top's registers (15.9 at FF)
   flat: PASS, top flat timing met setup and hold in every mode and corner, and the lanes' clock arrival is within bounds

``scripts/instance_slack.tcl`` wrote doc/instance_slack.rst from it: every instance passes in
both modes, the worst at +10.0 ps of setup at SS (lane 7, ``rst_n``) and +15.6 ps of hold at FF
(lane 1, ``res_score[17]``). The ``flat_timing`` pending row is removed.

This top was built by hand stage by stage; the release builds both levels from a clean checkout
with ``make signoff``, which runs all three rounds in one ECO stage.
