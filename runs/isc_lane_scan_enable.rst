Scan enable in the flow constraints
===================================

The flow constraints (``constraints/isc_lane/flow.sdc``) leave ``test_mode`` and ``scan_en``
free, so that placement and repair see the scan enable tree and the shift paths. In the
second placement run, at ``OC_WIDTH`` 8, this cost the functional paths their repair, and the
lane missed the placement target at SS.

Cause
-----

``scan_en`` was timed like every other lane input, with 55% of the 833.334 ps period outside
the lane, and it fans out to all 3,647 SE pins. ``repair_timing`` spent its 1,200 passes on
that tree and gave up:

::

       final |       7 |     183 |       38 |    114 |     0 |    +0.3% |  -57.412 |     -251.9 |   -64419.9 |   2326 | u_weight_fetch/bank_write_data\[14\]$_DFF_P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

The functional paths it never reached were left short, mostly in the post-processing:

::

   Timing at slow with func.sdc: setup WNS -46.6 ps, TNS -7113.7 ps, 313 endpoints failing; hold WNS 10.8 ps

In the sign-off modes ``scan_en`` is either held at 0 (``func``) or timed on the 5 ns shift
clock (``shift``), so no mode asks for that tree in one core cycle.

Fix
---

The flow constraints now check the setup of paths from ``scan_en`` over six core cycles
(5,000 ps, one shift cycle) and their hold at the launching edge, with the reason beside the
exception. The same run also let the repair use SLVT buffers again, which the second run had
barred in every stage (see the synthesis record). Repair then started from 51 failing
endpoints and cleared them:

::

       final |       0 |       5 |        0 |      1 |     0 |    +0.0% |    1.810 |        0.0 |        0.0 |      0 | u_mac_array/g_pixel\[2\].g_channel\[4\].u_mac/product\[15\]$_DFF_P_/D
   Timing at slow with func.sdc: setup WNS 1.7 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 5.3 ps

========================  ===================  ===================
Figure                    Single-cycle         Six-cycle setup
                          ``scan_en``          ``scan_en``
========================  ===================  ===================
Repair, last WNS (flow)   -57.4 ps             +1.8 ps
Endpoints left failing    2,326                0
SS ``func`` setup WNS     -46.6 ps             +1.7 ps
SS ``func`` setup TNS     -7,113.7 ps          0
SS ``func`` hold WNS      +10.8 ps             +5.3 ps
========================  ===================  ===================

All figures use ideal clocks, estimated parasitics, 5% derates and 25 ps setup uncertainty.

Consequence
-----------

The enable tree is no longer sized for speed. On the current lane (``OC_WIDTH`` 6) the slow
timing view gives ``scan_en`` a setup of 1,269 ps to ``clk``, which the ``shift`` mode meets
with 891 ps to spare at SS.
The top must not time ``scan_en`` in one core cycle either, and holds it at 0 in ``func``.
