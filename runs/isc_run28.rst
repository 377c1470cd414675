Run 28: release 1.1, the ECO routed with the start's wires held
===============================================================

Run 28 is ``make signoff`` of release 1.1 on run 27's build (same machine, ``build/`` kept):
the lane and the start (run 27s) were taken from their saved stages, whose inputs had not
changed, and the ECO, the finish and both sign-off runs ran again. The lane runs on 8 threads,
the ECO's edits on 8, its route on 4 and the top's other stages on 4.

Why run 27's route did not converge
-----------------------------------

Run 27's first routing attempt (runs/isc_run27.rst) left 308 violations after the router's two
iterations. Read from its report (``5_eco_drc.rpt``):

===========================================================  ==========
Violations after the second iteration                        Count
===========================================================  ==========
Metal Spacing on M2 between clock nets and the rails         169
Metal Spacing on M2 between clock nets and signal nets       60
Metal Spacing on M2 between a signal net and a rail          10
Metal Spacing on M2 between signal nets                      4
Shorts on M2 and M3                                          48
End-of-line and cut spacing                                  17
===========================================================  ==========

The spacing markers on M2 lie between start shapes that sign-off passed in release 1.0; the lane
trial of run 27 read 72 such markers on a lane with nothing changed. All 48 shorts were the
ECO's: 16 between start nets' M2 wires and a new mask register placed under them, and 32 on
nets that the ECO had rerouted, in the few rows beside the control registers. New cells go into
free sites, but the start's wires still pass over those sites, and a router that must leave
routed nets alone cannot move them. Another attempt with the 24 nets named would have cost 41
minutes at 8 threads and 25 GB again, with the same cause free to appear on the next ring of
nets.

Held route
----------

The ECO stage now routes its nets with every other wire held
(``flow/isc_top/held_route.py``, run by ``flow/isc_top/held_route.tcl``):

1. The ECO session (``flow/isc_top/eco_class_enable.tcl``) makes its edits, places and repairs
   the new cells, drops the wires of every net whose pins changed, and writes the placed database,
   its DEF and the list of new cells.
2. A scratch session reads the DEF. Each start net whose wires or vias pass within 0.1 um of a
   new cell on M1, V1 or M2 loses its wires and is routed too. Every other signal net becomes a
   special net with its wires as special wires, which the router keeps as fixed shapes.
3. Global and detailed routing (64 iterations at most) of the nets left. Only violations on a
   routed net count; any fails the stage.
4. The routed nets' wires are copied, shape by shape, into the placed database, and each copy is
   compared with its source. The database keeps its hierarchy and everything else of the start.
5. The start's fill cells go back by name, master and place where no new cell overlaps them, and
   the gaps beside the new cells get new fill (``ECOFILL_``).

A trial on a copy of the start with 20 nets' wires dropped routed them in 22 s with no violation.
The fallback (every wire dropped, guides kept, then release 1.0's last rounds) stays in the
stage for a held route that fails.

Builds
------

Three ``make signoff`` runs went into the ECO stage on this build:

* ``504485d`` (06:42). The held route converged (915 violations after the first iteration,
  0 after the fourth), but the finishing step's fill command had been edited in the working tree
  while the run was in it, and failed; the stage went to the fallback, which was stopped.
* ``f2234e6`` (07:04). ECO, held route and finish completed. The top's sign-off run found three
  faults of the ECO, all mended in ``84ae6c4``:

  - A new net had the name of the cell that drives it. A SPEF reader takes a net's internal
    node ``NAME:N`` for pin ``N`` of cell ``NAME`` when such a cell exists, so 84 new nets were
    only partly annotated (STA-1652) and read too fast: hold -28.6 ps at FF from
    ``req_wdata[2]`` to ``class_enable[2]``. Verilator and Yosys refused the netlist for the same
    reason, so ``frozen``, ``gatesim`` and the scan shift simulation could not run. New nets are
    now named ``CELL_net``.
  - The trace of the GDS found 170 shorts, each between a routed net and a held one. The path
    iterator that the held route used to turn held wires into special wires leaves out the
    router's patches (RECT in DEF: 60,796 of them on 27,026 nets), so the router did not see
    them and routed over them. Patches are now held as well, and the copied wires are compared
    with their sources patch by patch.
  - Setup -3.7 ps at SS from ``thresh[64]`` to ``compare_below[4]``, against +13.6 ps in the
    ECO's own view: the start net ``u_decision/place16327`` runs beside the new cells, was routed
    again and took 5.6 fF more. The new cells are now sized to a 20 ps setup margin, and a
    threshold-voltage round (``eco_vt.tcl`` with release 1.0's last-round settings) runs on the
    routed database's own extraction.

* ``84ae6c4`` (08:33), this run's figures.

ECO stage of ``84ae6c4``
------------------------

``make top-final`` took 27.8 min: the edits 3 min (8 threads), the held route 18 min (4
threads, 8.7 GB at the router's peak), extraction, constraints and the threshold-voltage round
3 min, and the finish 4 min.

* Edits: 92 cells, then 16 slew buffers in the mask registers' outputs (8 cells resized), 103
  new cells sized for setup (42 up, 61 to a faster flavour), and one hold buffer. 109 new cells
  in all, placed at most 2.1 um from their targets. No start cell moved.
* In the ECO's own view (start extraction, placement estimates for the new nets), every new or
  patched endpoint had setup +9.0 ps or more and hold +13.8 ps or more.
* Mask registers stitched into the clk chain link from ``thresh[56]`` to ``thresh[8]``. The
  scan trace of the final netlist (``scripts/sim_scan_shift.sh top``) reads 16 chains of 1,687 to
  2,160 flops with 5,977 top flops in all (5,969 and 8) and one lockup latch, as in release 1.0,
  and every chain shifts with both seeds.
* Held route: 158 touched nets and 297 start nets whose wires ran near new cells, 455 in all;
  38,016 nets held. The router's violation count after each iteration:

::

   [INFO DRT-0199]   Number of violations = 1069.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   HELD: 0 violations on routed nets, 0 among held nets alone
   HELD: copied the wires of 455 nets into the ECO's database
   HELD: 266624 start fill cells put back, 141 under new cells left out

* Threshold-voltage round:

::

   ECO VT: 648 swaps to a faster flavour and 591 to a slower one; setup WNS 0.9 to 10.3 ps,
   hold WNS 0.4 to 0.4 ps; SLVT 4393 of 37405 cells

* The flow's final report (one corner a session, functional mode): setup +8.6 ps at SS, hold
  -0.5 ps at FF on ``row_data[53]``. Sign-off times hold positive (below); its figures stand.

The ECO's cells on the top (``make eco-picture``, runs/isc_top_eco_cells.png): mask registers
beside ``THRESH`` in the control column, the taps beside the AXI request registers down to the
die's lower edge, and the compare terms in the hub.

Sign-off of run 28
------------------

Top release-bar run: SIGNOFF FAIL isc_top, 29 passed, failed routing and drc. Top recorded run
(restarted after an out-of-memory kill): SIGNOFF FAIL, 28 passed, failed routing and drc. Lane
release-bar run: SIGNOFF PASS isc_lane, 29 passed.

Both failures have one cause. ``routing`` reads 226 violations (``routing/violations.txt`` of the
release-bar run), all in the control column (x 324 to 348 um, y 66 to 92 um) and beside the
decision's compare stage (about 524, 102 um):

=====================================  ==========
Rule, layer                            Count
=====================================  ==========
Corner spacing, M2                     22
Corner spacing, M3                     150
Corner spacing, M4                     1
Cut spacing table, V3                  27
End-of-line keep-out, M2               21
Spacing end of line, M2                5
=====================================  ==========

220 of them lie between a routed net and a held one, and 6 between two held nets that a routed
net's vias join. ``drc`` fails on the same corners in the GDS: M2.S.6 (22) and M3.S.6 (139),
the deck's corner-to-corner spacing. Its other 301,139 markers fall in rules that stock blocks
break too, which the tool does not judge; at the one place compared (V7.M8.AUX.2 at 966.0,
112.7 um), release 1.0's GDS has the same V7 and M8 shapes. The held
route made held nets special nets, and the router checks only plain spacing against special
wires, so it reported no violation (runs/isc_run29.rst).
