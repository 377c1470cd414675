Run 24: make signoff from a clean checkout of commit e39159b
============================================================

Run 24 is the release candidate: ``make signoff`` in a fresh clone of commit ``e39159b`` with
``build/`` empty, started at 22:15 UTC on this machine (8 flow threads). It builds both levels
to GDS, with the top's three ECO rounds in one stage, runs ``signoff run --record`` at both
levels and every own check, and builds the hand-off views. ``make signoff`` ended with exit 2
after 18,155 s (5 h 3 min); its hand-off views were built (``handoff: PASS``, 36 files).

Lane run 24
-----------

The lane's stages reran from synthesis. Its ECO's threshold-voltage round made 943 swaps to a
faster flavour and 408 to a slower one (lane run 23: 943 and 406, with the faults of
``eco_vt.tcl`` that commit ``5041101`` fixed). Whole sign-off run, in the target, 514 s at 12
cores:

::

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +16.0 ps at SS, hold +2.3 ps at FF, port register skew 24.3 ps, clock slew 34.0 ps at TT,
IR drop 0.27%, 20.07 mW, cell area 4,371.3 um2, mutants 90% and 85%: the figures of lane run
23, which runs/signoff.csv already holds, so the record left the file unchanged. The lane's own
checks in the target (floorplan, routed layers, SLVT share, scan shift of both chains) passed.

Top run 24
----------

The top's stages reran from synthesis on lane run 24's views. The ECO's three rounds, from the
stage's log (each session's own view, both corners loaded):

===============================  ==================  ==================  ====================
Round                            Setup WNS           Hold WNS            Swaps or buffers
===============================  ==================  ==================  ====================
1, threshold voltage after the   -26.9 to +10.5 ps   -11.3 to -9.1 ps    575 faster, 323
reroute                                                                  slower
2, touch-up and hold repair      n/a                 n/a                 no clock pin over
                                                                         80 ps; 668 hold
                                                                         buffers made SLVT,
                                                                         95 endpoints
                                                                         buffered; hold
                                                                         repair left some
                                                                         (RSZ-0064)
3, threshold voltage after the   -13.0 to +14.7 ps   -3.7 to -1.7 ps     579 faster, 489
second reroute                                                           slower
===============================  ==================  ==================  ====================

Build run 23's top (run 23r) had come out of the same rounds at +15.6 ps and +0.7 ps. Run 24's
first round already differs from run 23's (setup -26.9 ps against +5.0 ps before its
threshold-voltage round): run 23's top stages were run at several commits, and run 24 is the
first top built in one pass.

A probe in a session of one corner with sign-off's constraints and its extraction of run 24's
final top (``build/signoff/isc_top/parasitics``, read while the run went on) read:

::

   Corner  Setup WNS (func)  Hold WNS (func)
   SS      +14.2 ps          +25.2 ps
   FF      +169.8 ps         -1.9 ps

   hold at FF under 2 ps: u_row_ingress/input_data[17] -1.858 ps, input_data[15] -0.747 ps,
   input_data[63] -0.082 ps

The top's whole sign-off run (in the target, still going when this was written) then read
the same: ``FAIL slack``, hold -1.858 ps at FF on ``row_data[17]`` to ``input_data[17]`` (3 of
13,235 endpoints, 2.7 ps in all), and also ``FAIL electrical``:

::

   fail slew/func/SS: 7 pins over; worst u_result_collect/sel_score[82]$_DFF_P_/D 0.3477 ns (at most 0.32),
        u_result_collect/_08968_/Y 0.3377 ns (at most 0.32)

The drivers over the limit include ``INVx1_ASAP7_75t_R`` (``_08968_``, ``_08986_``), a
``BUFx2_ASAP7_75t_R`` hold buffer and a register's QN. The second round repairs no slew before
it routes every net again (``eco_round2.tcl`` leaves ``::eco_design`` unset), and the
threshold-voltage rounds, which make cells slower in their hold pass, check no slew. Top run
23r had no pin over.

Three row ingress inputs miss hold at FF by up to 1.9 ps. ``row_data[17]`` has +16.7 ps of setup at SS. Its path holds eleven buffers, six of
them BUFx2 in SL or L; one flavour slower gives each about 0.25 ps of hold at FF for about
4 ps of setup at SS (the kit's tables, and 21.4 against 17.3 ps at SS on this path), and the
last round's guard kept the design's setup WNS (+14.7 ps in its view)
from falling at all. The path's launch clock is the input delay's reference register, and
OpenSTA removes no common clock path between it and the capture register (the clock
reconvergence pessimism is 0), so the path pays the tree's whole early-late spread.

Probe: the capture register's flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Same probe session, the register of each failing input swapped alone:

==============  ======================  ======================  ======================
Register        L (as built)            R                       SL
==============  ======================  ======================  ======================
input_data[17]  setup +16.7, hold -1.9  setup +13.6, hold -2.6  setup +20.6, hold -1.7
input_data[15]  setup +14.3, hold -0.7  setup +11.2, hold -1.5  setup +18.2, hold -0.5
input_data[63]  setup +20.6, hold -0.1  setup +16.1, hold +1.2  setup +25.2, hold +1.0
==============  ======================  ======================  ======================

(ps; setup at SS, hold at FF). An SLVT capture register gives about 4 ps of setup and 0.2 ps of
hold, so it frees setup for a hold buffer: on ``input_data[17]``, an SLVT register and one
``BUFx2_ASAP7_75t_SL`` more (10.8 ps at FF, 17.3 ps at SS) would leave about +3 ps of setup and
+9 ps of hold. That needs a new cell and a reroute of its nets.

Flat timing in the target
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.sh`` on both levels' sign-off layouts of run 24 (768 s): FAIL, on the same
three row ingress inputs of the top, and on nothing else:

::

   func   fast  |     169.8         0.0      0 |      -1.9        -2.7      3 |     266.2      13.1
   shift  fast  |    1383.1         0.0      0 |      -1.9        -2.7      3 |    1383.1      13.1
   Lanes' mean clk: 25.6 ps apart at SS (19.1 at FF), worst lane 33.8 ps from the top's registers (19.0 at FF)

Every lane port passes in all eight instances (worst port hold +13.1 ps at FF). The four-state
reset simulation passed; the top's scan shift and the hand-off views were still running.

Top run 24, whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the target, 3,356 s at eight cores beside the own checks:

::

   SIGNOFF FAIL isc_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 69.42 ps (at most 60), u_crop_broadcast/lane_crop_word[165]$_DFF_P_/CLK; 2 of 5970 pins over

DRC, LVS, routing, IR drop, power, levels and goals passed. The second round's touch-up had
buffered no clock pin: its bound is 80 ps at SS in the ECO's view, and run 23's one slow pin read
88.8 ps there and 85.4 ps at TT in sign-off, so a bound at SS near the TT limit of 60 ps, not
80 ps, is what catches such pins. The run's figures are in runs/signoff.csv (``--record``), with
the lane's unchanged.
