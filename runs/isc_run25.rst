Run 25: make signoff from a clean checkout of commit f103fca
============================================================

Run 25 is the second release candidate: ``SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of
commit ``f103fca`` with ``build/`` empty, started at 04:51 UTC on this machine (8 flow threads;
the top's stages before routing at 4). It builds both levels to GDS, with the top's three ECO
rounds in one stage, runs ``signoff run --record --release`` at both levels and every own check,
and builds the hand-off views. Commit ``f103fca`` changes only the top ECO's second and third
rounds against run 24 (commit ``e39159b``):

* the second round repairs slew and capacitance (25% slew margin) before its hold repair
  (``flow/isc_top/eco_round2.tcl``, ``::eco_design``);
* its touch-up buffers register clock pins over 58 ps at SS in the ECO's view (80 ps in run 24)
  and makes the registers of the hold endpoints it mends SLVT (``flow/isc_top/eco_touchup.tcl``);
* the third round's threshold-voltage swaps have a slew pass and a slew guard, and registers take
  part in every pass (``flow/scripts/eco_vt.tcl`` with ``::eco_vt_slew``, set only in
  ``flow/isc_top/eco_round3.tcl``; the lane and the top's first round run the code of run 24).

For the first three hours the machine also ran a clean-clone CI run of ``f103fca`` (passed, 7 of
7, 1,234 s) and two trials of a fourth ECO round on a copy of run 24's final top (below), so the
lane's stages took longer than in run 24; their results do not depend on it (fixed thread
counts).

Lane run 25
-----------

The lane's stages reran from synthesis with the same code paths as run 24.
Whole sign-off run, by hand after ``make signoff`` (below), 997 s at 6 cores beside the top's
checks:

::

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record left runs/signoff.csv unchanged: the lane's figures equal lane runs 23 and 24 (setup
+16.0 ps at SS, hold +2.3 ps at FF, clock slew 34.0 ps at TT, port register skew 24.3 ps, IR drop
0.27%, 20.07 mW, 30,174 synthesized cells, mutants 90% and 85%). The lane's own checks in the
target passed: floorplan (two chains of 1,576 flops), routed layers, SLVT share 23.50% of 35,283
cells, scan shift of both chains.

Top run 25
----------

The top's stages up to its ECO's first round repeat run 24 exactly: the detailed router's
violation counts (12,164, then 1,107) and the first round's figures are the same. The ECO's
rounds, from the stage's log (each session's own view, both corners loaded):

===============================  ==================  ==================  ====================
Round                            Setup WNS           Hold WNS            Swaps or buffers
===============================  ==================  ==================  ====================
1, threshold voltage after the   -26.9 to +10.5 ps   -11.3 to -9.1 ps    575 faster, 323
reroute (as run 24)                                                      slower
2, touch-up, slew and hold       n/a                 n/a                 2 clock pins over
repair                                                                   58 ps buffered; 668
                                                                         hold buffers and 95
                                                                         registers made SLVT,
                                                                         95 endpoints
                                                                         buffered; 21 slew
                                                                         pins repaired (26
                                                                         buffers, 4 resized);
                                                                         hold repair left
                                                                         some (RSZ-0064)
3, threshold voltage after the   -9.0 to +10.8 ps    -1.2 to +0.7 ps     567 faster, 579
second reroute                                                           slower; slew pass:
                                                                         1 driver over 288 ps
                                                                         (292.9 ps,
                                                                         BUFx24_ASAP7_75t_SL,
                                                                         no faster flavour)
===============================  ==================  ==================  ====================

Against run 24's third round (-13.0 to +14.7 ps of setup, -3.7 to -1.7 ps of hold), the round
ends with hold positive in its own view and 3.9 ps less setup.

``make signoff`` and the refused sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended with exit 2 after 17,808 s (4 h 57 min): both levels were built to GDS, the
own checks passed and the hand-off views were built (``handoff: PASS, 36 files``), but
``signoff run`` refused both sign-off runs at once:

::

   signoff: lane-signoff FAILED in 0 s, last lines:
       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

With ``SIGNOFF_RELEASE=1``, ``scripts/signoff_all.sh`` at ``f103fca`` passed ``--record`` and
``--release`` in one run, which the tool does not take. Commit ``5ace961`` runs the release bars
in a run of their own, after the recorded runs. The sign-off runs below were started by hand, in
the same clone and build, with ``--record``.

Own checks in the target (``scripts/signoff_all.sh``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All passed: the top's floorplan (channels 11.988 um between lanes, keep-out in place, VDD and VSS
fed at 330 and 328 bump pins), routed layers and keep-out, SLVT share 11.57% of 37,296 standard
cells, scan shift of all 16 top chains and both lane chains, the four-state reset simulation,
and flat timing.

Flat timing, from the flow's parasitics (``make signoff``, 820 s; the sign-off runs had not
extracted yet):

::

   Mode   Corner | Setup WNS         TNS   Fail |  Hold WNS         TNS   Fail | Port set. Port hold
   func   slow  |      10.6         0.0      0 |      24.5         0.0      0 |      14.8      49.7
   shift  slow  |     729.9         0.0      0 |      24.5         0.0      0 |     729.9      49.7
   func   fast  |     171.6         0.0      0 |       0.6         0.0      0 |     249.0       7.9
   shift  fast  |    1380.1         0.0      0 |       0.6         0.0      0 |    1380.1       7.9
   Mean clk arrival: lanes 24.2 ps apart at SS (15.5 at FF), worst lane u_lane1 39.1 ps before the top's registers (20.0 at FF)
   flat: PASS, top flat timing met setup and hold in every mode and corner, and the lanes' clock arrival is within bounds

Flat timing again on both levels' sign-off layouts and extraction (``scripts/flat_timing.sh``
once the sign-off runs had extracted, 760 s) gave the same figures to 0.1 ps and ``flat: PASS``;
doc/instance_slack.rst is written from it: every instance passes in both modes, worst port
setup +14.8 ps at SS (``u_lane0``, ``crop_word[52]``), worst port hold +7.9 ps at FF
(``u_lane1``, ``res_score[75]``).

Top run 25, sign-off's timing checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first recorded run of the top (started at 09:37 beside the lane's) read ``FAIL`` on slack (30
of 31 items) and electrical (13 of 14 items) within three minutes. Its one failing item in each
was the stale row of signoff/pending, which still listed run 24's misses; the run was stopped.
``signoff run --only slack,electrical,clocks -v`` on the same build, with signoff/pending empty:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
     pass setup/func/SS: 0.01059 ns (at least 0), row_data[63] to u_row_ingress/input_data[63]$_DFF_P_/D
     pass hold/func/FF: 0.000602 ns (at least 0), row_data[53] to u_row_ingress/input_data[53]$_DFF_P_/D
     pass setup/shift/SS: 0.75304 ns (at least 0), scan_en to u_lane0/scan_en
     pass output_setup/func/SS: 0.1376 ns (at least 0), u_decision/gate_valid$_SDFFE_PN0P_/QN to gate_valid
     pass output_hold/func/FF: 0.045963 ns (at least 0), u_axi_lite_slave/s_axi_rvalid$_SDFFE_PN0P_/QN to s_axi_rvalid
     pass slew/func/TT: 39.609 ps (at most 60), u_crop_broadcast/word_delay1[22]$_DFF_P_/CLK; 0 of 5970 pins over
     pass port_skew/func/SS/clk: 0.037807 ns (at most 0.041667), u_row_ingress/input_data[16]$_DFF_P_/CLK at 0.8012, mean 0.7634; 0 of 257 port registers over
     pass slew/func/SS: 0 pins over; worst u_lane1/crop_word[52] 0.05848 ns (at most 0.08)

Against run 24: hold at FF from -1.858 to +0.602 ps, no pin over the slew limit (7 in run 24),
clock slew 39.6 ps at TT (69.4 ps), setup at SS +10.6 ps (+14.2 ps). Port register skew at SS
is 37.8 ps against the 41.7 ps limit (run 23r: 30.3 ps). signoff/pending is now empty (commit
``bbecd0b``).

Top run 25, whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clone at ``bbecd0b`` (signoff/pending empty; no build input differs from ``f103fca``, so
no stage ran again), ``signoff run signoff/isc_top.toml -j 12 --record``, 2,689 s:

::

   SIGNOFF PASS isc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.6 ps at SS and hold +0.6 ps at FF (functional mode; shift setup +753.0 ps), clock slew
39.6 ps at TT, port register skew 37.8 ps at SS, IR drop 1.38% on VDD and 1.22% on VSS, 179.3
mW, cell area 5,358.7 um2, coverage 99.76% of lines and 99.35% of branches, mutants 90% and 90%;
DRC (258 rules), LVS and routing clean. runs/signoff.csv holds these figures (``--record``).

Release bars
~~~~~~~~~~~~

``signoff run signoff/isc_lane.toml --release --out build/signoff_release/isc_lane`` on the same
build, after the recorded runs, 1,548 s:

::

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run with the release bars, first started after its recorded run, was stopped before
its verdict when the machine's session ended. It was run again on the same build in the clone at
``747d993`` (no build input differs from ``f103fca``, so no stage ran again), with
``signoff run signoff/isc_top.toml -j 7 --release --out build/signoff_release/isc_top``, 4,325 s
beside run 26's lane stages (the design rule check took most of it):

::

   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        30 of 30 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  drc          3 of 3 items passed, 4325 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=179.31 period_ns=0.83333 setup_slack_ns=0.01059 hold_slack_ns=0.000602 timed_endpoints=32673 exceptions=7 excepted_endpoints=64 multicycles=11
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run's figures equal the recorded run's (its record check compares them with
runs/signoff.csv), so both levels pass with the release bars on run 25's build.

Time
~~~~

``make signoff`` took 17,808 s (4 h 57 min) with its sign-off runs refused at once. The sign-off
runs by hand took 997 s (lane, recorded), 2,689 s (top, recorded, 12 cores), 1,548 s (lane,
release bars) and 4,325 s (top, release bars, 7 cores). A clean build with both sign-off runs
and both release runs therefore needs about 6 h.


Trial: a fourth ECO round that routes only the touched nets
-----------------------------------------------------------

Not in the flow. A round after the last threshold-voltage round that mends the last hold
endpoints with a buffer each and routes only their nets again would leave no full reroute after
the last round. Its scripts are not landed (``eco_round4.tcl``: the touch-up with no hold repair,
a reroute of the new cells' nets and their neighbours'). Two trials ran on a copy of run 24's
final top, after the third round's swaps once more with the slew pass (which brought run 24's 3
drivers over 288 ps from 347.7, 334.5 and 334.4 ps to 286.2, 275.7 and 290.3 ps in the ECO's
view). In both, the touch-up buffered 2 clock pins (73.7 ps at SS) and 4 row ingress endpoints
(hold -6.5 to -2.7 ps once their hold buffers and registers were SLVT, setup 36.1 to 64.7 ps).

* First trial: 207 cells new or moved (detailed placement moved 201 neighbours), 1,875 nets
  without wires. The router stopped in its third iteration, about 50 minutes in:
  ``[ERROR DRT-1231] Pin u_result_collect/capture_score[271]$_DFFE_PP_/SE does not have access
  point``, on a register that the round had not touched.
* Second trial, with every cell placed before the round held in place during legalization: 6
  new cells, 589 nets without wires, 607 violations after the router's first iteration (about
  25 minutes an iteration over the whole die). It was stopped in the second iteration at 06:35,
  when run 25's top routing began, to keep memory for the release run (both routers together
  needed over 45 of the machine's 47 GB).

No result from this round is known.
