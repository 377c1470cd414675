RTL freeze
==========

The RTL of both levels is frozen at commit ``492489b``, the last commit that changed
``rtl/``, and tagged ``rtl-freeze``. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

The freeze follows the first full pass, in which both levels were taken through the clock
trees and routing. None of its misses points at the RTL. The lane closed setup and hold at
both corners with the RTL as it is, and the top's misses come from its clock tree (see
runs/isc_top_route.rst).

Coverage
--------

The sign-off run measures coverage over all nine bench runs together, with no exclusion.

=====  ======  ========  ===================================
Level  Lines   Branches  Run
=====  ======  ========  ===================================
lane   100%    100%      whole lane sign-off on ``2d87acd``
top    99.75%  99.32%    ``--only coverage,mutants`` on ``d238f18``
=====  ======  ========  ===================================

Both runs read the frozen RTL. runs/bench_mutants.rst lists the code that no run reaches
and the surviving mutants with their reasons.

Frozen outlines
---------------

======  =====================  =====================  ===========
Level   Die (um)               Core (um)              Utilization
======  =====================  =====================  ===========
lane    231.660 x 94.230       227.340 x 89.910       55.4%
top     1133.514 x 235.170     1129.194 x 230.850     see README
======  =====================  =====================  ===========

The lane's utilization counts its standard cells and SRAMs over the core, after routing and
the hold ECO, without filler or decap cells (scripts/check_lane_floorplan.tcl on the final
database).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``24f7661``
     - near-lane scores masked beside their capture registers a cycle ahead
     - run 19 sign-off: -63.1 ps at SS from ``due[2]`` to ``sel_score[124]`` (53 endpoints)
   * - ``24f7661``
     - upper bit of ``compare_class`` written as the constant it is
     - run 19 ``rtl`` check: synthesis took ``compare_class[1][2]`` as 1, the RTL register had no reset
   * - ``24f7661``
     - ``scan_in`` to the lanes and the lanes' ``scan_out`` to the ports in the RTL
     - run 19 ``equiv``: the stitch rewired the lanes' ``scan_in`` pins
   * - ``c6920d0``
     - reset branch of its own for the decision
     - run 20 global routing: -108.7 ps at SS on ``hub_rst_n`` through 583 um of wire

Each change ran the bench, coverage and mutants again at the top (``signoff run --only
lock,design,bench,coverage,mutants``): 13 bench runs pass, lines 99.76% and branches 99.35%,
27 of 30 and 18 of 20 mutants caught, the same survivors as runs/bench_mutants.rst lists. The
six-cycle assertion holds in the bench run ``lanes``. The first three are in top run 20; the
reset branch is not built yet.

Release 1.1
-----------

Release 1.1 changes the top's RTL after the freeze, in ``control_regs``, ``decision`` and
``isc_top``. It adds ``CLASS_ENABLE`` at byte address 0x018 (register index 6, bits 7:0, 0xFF
after a core reset), and in the compare stage a class whose bit is 0 counts as below threshold.
The reason is a fault of the threshold rule that a case shows. Scores saturate at 32767, and a
cell is below threshold only when its score is less than ``THRESH[c]``, so a saturated score
sorts even at ``THRESH[c]`` = 32767. No threshold can keep a class from sorting.

Release 1.0 (commit ``cbcbbf2``) has been handed off, so the frozen RTL stays as it is and make
still rebuilds its database. The 1.1 RTL and the matching model and testbench changes are
patches in ``eco/release-1.1/``, which make applies to a copy. The same change is made as an ECO
on release 1.0's routed top: the mask's register bits, their write enable, the response decode
of index 6, the read terms and the eight compare terms. No port, lane, memory, clock or budget
changes, and the lane is not touched.

The top's release 1.1 sign-off run judges the ECO with ``equiv`` (the ECO's netlist against the
netlist synthesized from the patched RTL), ``rtl`` (the same netlist against the patched RTL)
and ``frozen`` (everything that its table names unchanged since release 1.0's database). The
bench, coverage and mutants run on the patched RTL. All three passed in run 29
(runs/isc_run29.rst).

Configuration broadcast under a core reset
------------------------------------------

A weight word answered OKAY could be lost in some lanes when a core reset followed it. The word
leaves ``control_regs`` one edge after the write is performed, the edge after which the AXI side
answers it, and then passes the spine's configuration stages (columns 0 and 1, then 2, then 3),
the lane's capture register and its bank write register. Each valid stage was cleared by its
branch of the reset tree, the spine's from the second edge after the first low sample of
``rst_n`` and the lanes' from the third, so a word still in a far column or in a lane was dropped
while the near lanes had written it. With the reset's first low sample three cycles after the
write was taken, lanes 3 and 7 kept the old word, and with it two cycles after, lanes 2, 3, 6 and
7, both times after an OKAY.

The valid stages of the configuration bus (``crop_broadcast``, ``lane_config``) now have no
reset, and a lane's bank write register (``weight_fetch``) takes a weight write ahead of the
reset. A word that has left the source therefore reaches the weight memory of every lane, during
the reset if need be, and the minimum reset of 16 cycles ends with the bus empty. A ``SHIFT``
value in flight reaches the lanes inside their reset and is lost in every lane, as the reset
clears their shift fields. This changes the lane's RTL and the top's, so both levels are laid
out again, and the release 1.1 RTL, model and testbench, so far patches in
``eco/release-1.1/``, are now the tree's own. The ECO's scripts and patches stay in
``eco/release-1.1/``, outside the build. They run at commit ``c94eceb``.

The same layout run takes a constraint fix. The hold multicycle on ``scan_out`` in the top's
``func`` constraints had no ``-end``, so it counted periods of the launching clock. The chain
that ends on ``s_axi_aclk`` flops launches its ``scan_out`` on ``aclk``, and its hold check moved
back 5 x 1,666.668 ps instead of 5 x 833.334 ps.
