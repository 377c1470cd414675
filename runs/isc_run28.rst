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
