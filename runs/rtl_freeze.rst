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
