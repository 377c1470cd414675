Lane scan flops and chains
==========================

Every flop of the lane is a scan flop, and the flops form two chains, ``scan_in[0]`` to
``scan_out[0]`` over the west half of the lane and ``scan_in[1]`` to ``scan_out[1]`` over the
east half. Both steps are odb scripts in ``flow/scripts``, because ASAP7's flops and the
stock ``scan_replace`` do not fit each other.

Swap
----

``scan_swap.tcl`` runs before the core is sized. It replaces every ``DFFHQNx1`` to ``x3`` by
the ``SDFHx1`` to ``x3`` of the same threshold, under the same instance name, and joins SE to
``scan_en``. Both cells give QN = !D while SE is low, so the netlist stays logically equal to
the RTL without an inverter. ``DFFHQx4``, which has Q and no scan twin, is kept out of
synthesis by ``DONT_USE_CELLS``, and the script stops on any other flop or latch.

::

   Scan swap: 2952 flops replaced by SDFH

The floorplan's dead-logic pass then removed one of them, ``u_tile_fetch/pixel_valid``, whose
output nothing reads. The RTL owner should drop that register or use it.

Stitch
------

``scan_stitch.tcl`` runs after timing-driven global placement. It gives each chain an equal
slice of the flops from west to east, and walks each slice in 10 um columns, starting at the
column nearest its ``scan_in`` pin and turning at the top and bottom of each column. It then
removes the tie cell that held ``scan_out`` low in the RTL, connects the last QN to the port,
buffers all ports and connects the new buffers' supplies.

::

   Scan stitch: chain 0 has 1475 flops
   Scan stitch: chain 1 has 1476 flops
   [INFO RSZ-0027] Inserted 164 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 148 BUFx2_ASAP7_75t_L output buffers.

SDFH has only QN, so every flop inverts the chain once. A value shifted in at ``scan_in[0]``
leaves ``scan_out[0]`` inverted (1,475 stages), and one shifted in at ``scan_in[1]`` leaves
``scan_out[1]`` as it went in (1,476 stages). The scan shift simulation must expect that. The
lane has one clock, so no chain needs a lockup latch. The order follows the placement, so it
changes whenever the placement does.

First stitch run
----------------

The first global placement with the stitch failed in ``buffer_ports``:

::

   Scan stitch: chain 1 has 1824 flops
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_place.tcl, 78 EST-0104

The placer leaves estimated parasitics behind, and the stitch had changed the netlist in odb,
below the parasitics estimator. The hook now estimates the parasitics again before
``buffer_ports``.

=============  ==================  ======================
Run            Global placement    Chains
=============  ==================  ======================
First          failed (EST-0104)   unstitched
After the fix  finished            1,823 and 1,824 flops
=============  ==================  ======================

Both runs were at ``OC_WIDTH`` 8. At 6 the chains hold 1,475 and 1,476 flops.

``scripts/check_lane_floorplan.tcl`` follows each chain from its ``scan_in`` pin through SI
and QN, across buffers, to its ``scan_out`` pin, and fails on a fork, a loop, a chain that
ends elsewhere or a scan flop on no chain. Hold on the chain links is left to the repair
after the clock tree. The shift simulation itself is not part of this flow and has not been
run.
