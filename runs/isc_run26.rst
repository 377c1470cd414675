Run 26: make signoff from a clean checkout of commit 747d993
============================================================

Run 26 repeats run 25 with the target's own sign-off step working. It is
``SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of commit ``747d993`` with ``build/`` empty,
started at 11:03 UTC on this machine (8 flow threads, the top's stages before routing at 4).
Commit ``747d993`` has the build inputs of ``f103fca``, run 25's commit, and the sign-off script
of ``5ace961``, which runs the recorded runs first and the release bars in runs of their own.

Build
-----

Both levels were built to GDS in one pass, every stage whole. The lane's stages ended at 12:17
and the top's at 15:33, beside a clean-clone CI run and bench and mutant runs on other cores.
The results repeat run 25 exactly, as the fixed thread counts make them:

* lane ECO, last threshold-voltage round: 943 swaps faster and 408 slower, setup WNS -1.5 to
  +16.0 ps, hold WNS +1.0 to +2.7 ps, 8,291 SLVT of 35,279 cells (as run 25)
* top ECO, first round: 575 swaps faster and 323 slower, setup WNS -26.9 to +10.5 ps, hold WNS
  -11.3 to -9.1 ps (as run 25)
* top ECO, last round: 567 swaps faster and 579 slower, setup WNS -9.0 to +10.8 ps, hold WNS
  -1.2 to +0.7 ps, 4,316 SLVT of 37,296 cells (as run 25)

Sign-off step of the target
---------------------------

``scripts/signoff_all.sh`` ran both recorded sign-off runs to a verdict, the top's in the
background beside the own checks:

::

   signoff: lane-signoff passed in 532 s
   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: top-signoff passed in 2808 s
   PASS  drc          3 of 3 items passed, 2802 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote runs/signoff.csv, which came out byte for byte as committed from run 25. The
top's figures are therefore run 25's: setup +10.6 ps at SS and hold +0.6 ps at FF, 179.3 mW,
cell area 5,358.7 um2.

Every own check in the target passed:

=====================  ========  ===================================================
Check                  Time      Result
=====================  ========  ===================================================
lane, top floorplan    2, 14 s   PASS
lane, top routed       7, 14 s   PASS, layers and keep-out
lane, top SLVT share   1, 5 s    PASS, lane 23.50%, top 11.57%
lane scan shift        132 s     PASS, both chains
top scan shift         281 s     PASS, 16 chains, longest 2,160 flops
flat timing            601 s     PASS, func setup +10.6 ps at SS, hold +0.6 ps at FF
four-state reset       0 s       PASS, no control output unknown after cycle 16
=====================  ========  ===================================================

Flat timing gave run 25's figures: lanes 24.2 ps apart at SS (15.5 ps at FF), worst lane
``u_lane1`` 39.1 ps before the top's registers, worst lane port +14.8 ps of setup and +7.9 ps
of hold.

Release bars
------------

The target then ran the release bars, one run a level in ``build/signoff_release``, the lane's
beside the top's:

::

   signoff: lane-release passed in 745 s
   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (started at 16:28, 8 cores) and the hand-off views that follow it had not
ended when this record was written. Release 1.0 rests on run 25's release runs
(runs/isc_run25.rst), on a build that this run repeats.
