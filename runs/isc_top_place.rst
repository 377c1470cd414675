Top placement with the lane abstract
====================================

This run placed the top with ``make top-place`` against the lane abstract
written from the lane's placed database (231.66 x 93.69 um, 313 signal pins on
the north edge, VDD and VSS straps on M6). The lane's Liberty views come from a
placed lane with ideal clocks, so every figure below is an estimate until the
lane is routed.

Outline
-------

The outline comes from the lane's size, which the floorplan hook reads from the
LEF by query. The keep-out of half width h = 22.5 um sits on the south edge with
its centre at a third of the die width D. Lane 0 stands at the west end of the
south row and lanes 1 to 3 are packed against the east edge with two channels c
between them, and each keep-out side keeps a clearance k from the lanes. With an
edge margin e between the die edge and the outer lanes, the keep-out clears
lane 0 when D/3 - h - k >= e + L, and clears lane 1 when
D/3 + h + k <= D - e - 3L - 2c. The second bound is the larger one:

    D >= 4.5 L + 3 c + 1.5 (h + k) + 1.5 e

=====================  =========================  ============================================
Quantity               Value                      Source
=====================  =========================  ============================================
Lane width L           231.660 um                 lane LEF
Lane height H          93.690 um                  lane LEF
Channel c              11.988 um                  12 um on the 0.054 um site grid
Clearance k            11.988 um                  one plain channel
Edge margin e          2.160 um                   eight rows
Spine height S         35.370 um                  771 wires a half at 60% of M4 and M6 tracks
Die width D            1133.514 um                1133.406 um, rounded up to three sites
Die height             227.070 um                 2 e + 2 H + S
Core                   1129.194 x 222.750 um      die less e on each side
=====================  =========================  ============================================

The die width is rounded to three sites so that its third falls on the site
grid. The spine carries, on each side of the hub, the four lanes' own result,
take, start, idle and scan wires (153 a lane) and one copy of the crop and
configuration buses and the shared control wires (159), 771 in all. M4 and M6
give 1/0.048 + 1/0.064 = 36.46 tracks per um, so 771 wires at 60% need 35.24 um,
131 rows.

=================  ======================================  ============
Object             Lower left (um)                         Orientation
=================  ======================================  ============
u_lane0, u_lane4   (2.160, 2.160), (2.160, 131.220)        R0, MX
u_lane1, u_lane5   (412.398, 2.160), (412.398, 131.220)    R0, MX
u_lane2, u_lane6   (656.046, 2.160), (656.046, 131.220)    R0, MX
u_lane3, u_lane7   (899.694, 2.160), (899.694, 131.220)    R0, MX
Keep-out           (355.338, 0) to (400.338, 45)
=================  ======================================  ============

The control column between lane columns 0 and 1 is 178.6 um wide. The keep-out
leaves 121.5 um to lane 0 and 12.06 um to lane 1. The hub's midpoint is at
x = 566.8 um, about 450 um from the pins of the far lanes 0, 3, 4 and 7 and
567 um from the ``gate_`` pins.

Results
-------

The figures are for the RTL in which the decision queue writes every decision
into its store, the select reads a registered queue room and the row port loads
its input registers without an enable.

=======================================  =================================
Figure                                   Value
=======================================  =================================
Top cells after synthesis                22,408 (3,082 um2), 5,468 flops
Top cells after placement                26,862 (4,042 um2), 5,468 scan flops
SLVT share                               10.0%
Taps and endcaps                         9,420
Setup WNS, slow corner, func             -33.7 ps
Setup TNS                                -66.9 ps, 4 endpoints
Hold WNS (ideal clocks)                  12.2 ps
Run time, synthesis to placement         8 min 17 s on four threads
=======================================  =================================

.. code-block:: text

   Timing at slow with func.sdc: setup WNS -33.7 ps, TNS -66.9 ps, 4 endpoints failing; hold WNS 12.2 ps
   u_result_collect/sel_score[24]$_DFF_P_/D   776.4  810.2  -33.7 (VIOLATED)
   u_result_collect/sel_score[78]$_DFF_P_/D   776.8  799.2  -22.3 (VIOLATED)
   u_result_collect/sel_score[117]$_DFF_P_/D  755.7  762.9   -7.2 (VIOLATED)
   u_result_collect/sel_score[118]$_DFF_P_/D  756.4  760.0   -3.6 (VIOLATED)

Synthesis takes 0.7 minutes, the floorplan 1.2, global placement with the scan
stitch 2.4, and repair and detailed placement 3.4.

The RTL before these three changes had more failing paths but a better worst
one:

=================================  =================  =================
Placement, slow corner             earlier RTL        current RTL
=================================  =================  =================
Worst setup slack                  -12.7 ps           -33.7 ps
TNS                                -144.7 ps          -66.9 ps
Failing endpoints                  32                 4
Hold WNS                           25.4 ps            12.2 ps
=================================  =================  =================

Worst paths
-----------

The four failing endpoints are bits of the select register. The select
compares each entry's sequence number with ``next_due``, masks the 128-bit
candidates beside the lanes and ORs them at the hub, all in one cycle. For
``sel_score[24]`` the valid of the far lane 7's repeater (``repeat_valid[3]``)
enters the ``due`` logic at x = 577 um (``AO211x2``, 120 ps), the mask travels
to the OAI22 beside lane 6's candidate at x = 828 um (63 and 94 ps of wire), and
the masked bit comes back to the ``OR4x2`` at x = 551 um, which takes 269 ps to
drive the return wire. Computing ``due`` a cycle ahead, from ``next_due`` + 1,
or registering the masked candidates beside each lane before the OR, would
leave one spine crossing in the cycle.

With the earlier RTL the worst paths were the queue occupancy, summed beside
the queue at x = 950 um and used as ``room`` to clear a dispatcher entry at
x = 430 um in the same cycle (-12.7 ps), the same select (-12.7 ps), and
``row_valid`` qualifying 128 input registers after its 450 ps budget (-2.2 ps).
The RTL changes above removed the first and the last.

Constraints after the first early run
-------------------------------------

The first early sign-off run, with the paths to every ``SI`` pin cut, failed
two checks:

.. code-block:: text

   fail crossings/func: clk to aclk: no bound on the paths to u_axi_lite_slave/req_index[12]$_DFFE_PP_/SI ...
   fail derate/func: u_lane0, u_lane1, u_lane2 and 5 more: derated 5%, with a typical view only (at least 10% each way)

Chains run through both clock domains, so cutting ``SI`` also cut the bound on
paths between ``clk`` and ``aclk``, and a multicycle on the ``SI`` pins was then
judged a blanket over ``aclk``. The functional constraints now give only the
scan port paths six cycles, time the hops inside the chains at the functional
clock, and derate the lane instances by 10%. The placement before this change
(with a slightly older lane view) gave -99.5 ps and -14.4 ns in the same path
group, so the queue occupancy path moves by tens of ps with the placement.

=================================  =================  =================
Placement, slow corner             before             after
=================================  =================  =================
Worst setup slack                  -99.5 ps           -12.7 ps
TNS                                -14.4 ns           -0.145 ns
Failing endpoints                  224                32
=================================  =================  =================

Floorplan check
---------------

``make top-check`` passed on the placed database (69 checks). On a copy with
``u_lane5`` moved 6 um east, ``row_data[5]`` moved to the south edge and one
endcap moved into the keep-out, it failed as it should:

.. code-block:: text

   FAIL  u_lane5 is aligned above u_lane1
   FAIL  no cell in the keep-out (1 found, PHY_EDGE_ROW_470_3_Right_0)
   FAIL  180 row_ pins on the north edge above the control column, row_data[5] is not
   check_top_floorplan: 3 failures

Early sign-off
--------------

``signoff run signoff/isc_top.toml --early`` on this database stopped with
``error run: corner TT: there is no file build/isc_lane/abstract/isc_lane_typical.lib``,
since the lane abstract has no typical view yet. With a copy of the
configuration in the build folder that names the fast view for the typical
corner and adds port entries for the ports that the locked limits leave open
(``rst_n`` and the scan ports in ``func``, every port in ``shift``, and the
BUFx4 driver and 4 fF load on every port), it gave
``SIGNOFF PARTIAL isc_top (not signed off): 5 passed``. An early run on the
synthesized netlist fails instead, because the multicycle paths on the scan
ports match no path before the chains are stitched.

Not checked
-----------

Routing was not run, so congestion in the spine and the channels is unknown.
Clock trees, hold repair and the shift mode's timing on the flow were out of
this run, and the top's 16 scan chains mix ``clk`` and ``aclk`` flops without
lockup latches.
