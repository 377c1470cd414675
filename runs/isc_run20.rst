Lane run 20 and top run 20: scan enable trees, lane clock balance, result selection
===================================================================================

Lane run 20 is lane run 15's floorplan with a scan enable tree, placed, routed and closed again
(flow at commit ``210a80d``). Top run 20 is built from the RTL of commit ``24f7661`` and the flow
of commit ``ef061be`` (its ECO from ``90d891e``) on lane run 20's views. Lane runs take the number
of the top run that they feed from here on, so there are no lane runs 16 to 19. A trial of
run 20 on lane run 15's views, in a scratch folder, went through the clock trees first; its
figures are marked as the trial's.

Scan enable distribution
------------------------

Run 19's sign-off run missed shift setup by 2,033 ps at SS at the top (424 endpoints, all on
``scan_en``), and flat timing by 2,136.8 ps. The net had no fanout limit, so the placement
repair strung buffers along its Steiner tree, about 20 deep in each lane and 25 at the top.

``flow/scripts/scan_enable_tree.tcl`` now runs after the scan stitch at both levels. It takes
the placer's buffers off the net and builds a tree by bisection of the loads' locations, 24
loads a leaf buffer and 16 a branch, with one root at the port:

::

   Scan enable tree: 48 buffers taken off net3511
   Scan enable tree: 3161 loads on net3511, 3 levels of 1, 16, 217 buffers from the root
   Scan enable tree: 267 buffers taken off scan_en
   Scan enable tree: 5976 loads on scan_en, 3 levels of 1, 16, 256 buffers from the root

The first two lines are the lane's, the last two the top's (5,968 SE pins and the eight lanes'
``scan_en`` pins).

=============================================  =====================  =====================
``scan_en``, SS                                Lane run 15            Lane run 20
=============================================  =====================  =====================
Depth from the port to an SE pin               about 20 buffers       3 buffers
Port to the latest SE pin (shift, extracted)   about 2,100 ps         341 ps
Port to the earliest SE pin                    not measured           226 ps
Setup to ``clk`` in the lane's slow view       1,797.7 ps             336.8 ps
Hold to ``clk`` in the lane's slow view        138.6 ps               47.8 ps
Lane shift setup, sign-off                     +37.8 ps               +1,593.7 ps
=============================================  =====================  =====================

Lane run 20 ECO and sign-off
----------------------------

The lane's ECO (slew, setup with ``scan_en`` on its shift budget, hold: 66 buffers) first
stopped in detailed routing:

::

   [ERROR DRT-1231] Pin u_post_process/feature_write_data\[33\]$_DFFE_PP_/SE does not have access point

on a flop that the repair had not touched, after the 5,184 nets beside the 102 new or moved
cells had lost their wires. With every signal net routed again from its guides
(``::eco_reroute all``, 33,296 nets) it routed clean.

Whole sign-off run on lane run 20: SIGNOFF FAIL, 28 passed, failed only ``clocks``:

::

   fail port_skew/func/SS/clk: 0.045027 ns (at most 0.041667), u_row_writer/word_capture[5]$_DFF_P_/CLK at 0.2237, mean 0.2687; 1 of 308 port registers over

One port register's clock comes 45.0 ps before the mean, against 5% of the period. Lane run 15
passed it with the same tree settings, so the miss is the tree builder's placement of one leaf.
``flow/scripts/port_register_skew.tcl`` now gives any port register more than 30 ps early a
buffer at its clock pin in the lane's ECO; on lane run 20's final database it finds exactly that
register. It takes effect at the next lane build.

=========================  ===================  ===================
Lane, sign-off             Run 15               Run 20
=========================  ===================  ===================
Setup, func, SS            +20.5 ps             +25.0 ps
Hold, func, FF             +3.6 ps              +6.9 ps
Setup, shift, SS           +37.8 ps             +1,593.7 ps
Port register clock skew   within 41.7 ps       45.0 ps (1 of 308)
Static IR drop, VDD        0.240%               0.211%
Power                      20.0 mW              19.9 mW
Placed cells               32,881               32,847
Utilization                55.36%               55.27%
SLVT share                 24.6%                24.66%
=========================  ===================  ===================

Scan chains at the top
----------------------

The RTL now joins ``scan_in[c]`` to chain ``c % 2`` of lane ``c / 2`` and that chain's
``scan_out`` to ``scan_out[c]``, so every lane pin keeps the driver that it has in the
synthesized netlist, and the stitch changes only the top's own flops and its ``scan_out``
ports. Each chain now leaves its lane first, so the top's flops must lie near the lane's
``scan_out`` pins. Two faults showed on the way:

- Equal slices of the clk flops from west to east put the east lanes' chains on flops 400 um
  away, since most of the top's flops sit in and beside the control column (trial: -771.3 ps
  at SS from ``u_lane7/scan_out`` to a ``u_decision`` SI pin, after placement).
- Timing-driven placement had buffered each lane's ``scan_out`` along its old route to the
  south-edge port, so a chain ran to the port and back (run 20's first placement: -692.7 ps
  at SS from ``u_lane3/scan_out`` to ``u_decision/gate_time[8]``).

Each clk flop now goes to the lane with the nearest ``scan_out`` pins (at most 1.6 times an
equal share a lane) and is dealt to that lane's two chains in turn, the placer's buffers on the
lane's ``scan_out`` are taken out, and the walk starts at the column nearest the pin. The AXI
flops follow the chain that ends nearest them, behind a lockup latch on ``clk``. The chains hold
116 to 584 of the top's flops, and the first hop from a lane is 45 to 261 um on the trial
placement. Placed again, run 20 read setup +1.5 ps at SS with ideal clocks.

Clock balance across the eight lanes
------------------------------------

Flat timing of run 19 put the lanes' registers at a mean of 625.6 ps (lanes 2 and 6) to 769.8 ps
(lanes 0 and 4) at SS, 195.1 ps over every clk register. The tree builder's macro tree reaches
the lanes' clock pins over very different wires, and nothing balanced the pins against each
other. ``balance_trees.tcl`` now puts a chain ahead of every lane clock pin but the latest,
grown in rounds from the mean delay of the buffers so far and taken back where it overshoots.

================================  ===================  ===================  ===================
Lane clock pins, after the trees  SS only, one round   SS only, rounds      SS and FF summed
                                  (trial)              (trial)              (run 20)
================================  ===================  ===================  ===================
At SS                             468.7 to 541.7 ps    515.9 to 524.1 ps    523.8 to 566.1 ps
At FF                             318.0 to 392.0 ps    332.2 to 391.2 ps    360.3 to 391.2 ps
================================  ===================  ===================  ===================

A buffer chain is about twice as fast at FF as at SS, while the wires that it stands in for are
not, so a chain sized at SS alone left the pins 59 ps apart at FF. Sized on the sum of the two
corners' gaps, the pins missed by similar amounts at both. The register tree's chain brings the
top's registers to the lanes' mean: 785.0 ps for the lanes' registers against 794.3 ps for the
top's at SS, 530.1 ps against 514.4 ps at FF. Run 20 also sized the ``aclk`` chain on both
corners, which left ``aclk`` 27 ps behind its partners at SS and cost -10.6 ps of setup from
``req_index`` to the control registers after the trees; the chain is sized at SS alone from
commit ``c6920d0``. A single buffer also overshot one lane pin by 42.2 ps, since the first
buffer drives the old wire; such a buffer can now be taken back too.

Result selection
----------------

Run 19 missed setup by 63.1 ps at SS on 53 endpoints from ``due[2]`` to ``sel_score[124]``:
767 ps of data path, four buffers along the spine, because ``due`` fanned out from the hub to
every near lane's 128 score bits and the AND-OR came back. ``result_collect`` now masks each
near lane's score beside its capture register in the cycle before it is due, with the value
that the capture register loads on the same edge, so the select ORs registered values only. The
far lanes' repeaters did this already. The cycle counts stay at 5 (near) and 6 (far), the bench
passes unchanged (13 of 13), and the offer registers add 512 flops.

================================  ===================  ===================
``sel_score``, sign-off, SS       Run 19               Run 20
================================  ===================  ===================
Worst setup slack                 -63.1 ps             +290.0 ps
Endpoints failing                 53                   0
================================  ===================  ===================

Hold on the lanes' result captures, which missed by 15.9 ps at FF in run 19 (179 endpoints,
``u_lane6/res_score[32]`` to ``capture_score[800]``), now meets at +8.2 ps at FF in the top's
sign-off run, and every lane pin's hold is positive in flat timing (+4.2 ps at FF at worst,
``u_lane5/crop_start``).

Routing, ECO and finish
-----------------------

Global routing needed 12 extra iterations and ended with no overflow. It read setup -108.7 ps at
SS, mostly ``hub_rst_n`` to the select and the gate registers through 583 um of wire (one
reset-tree register served the dispatcher, the select and the decision; the decision has a branch
of its own from commit ``c6920d0``, not yet built). Detailed routing converged in 39.4 minutes:

::

   0th: 6,790   1st: 768   2nd: 395   3rd: 18   then 1, 1, 0 violations

The ECO read setup -54.7 ps at SS and hold -24.9 ps at FF on its extraction. It repaired slew on
221 nets with 333 buffers (223 violations), sized 85 cells for setup (-24.3 ps left on
``u_lane4/cfg_data[12]``) and added 551 hold buffers (-11.1 ps left on ``row_data`` inputs).
Routing only the nets beside the changes then stopped with DRT-1231:

::

   [ERROR DRT-1231] Pin u_control_regs/transit_delay\[27\]$_SDFFE_PN0P_/SI does not have access point

so the ECO routes every net again from its guides (31,999 nets, 41.9 minutes, 7,684 violations
after the first pass and none after the seventh). Each such round costs a full detailed route, so
the second round planned for this run was left out.

The finish wrote a netlist in which the internal ``s_axi_awready`` net, left with that name when
``buffer_ports`` moved the port onto a new net, was joined to the port by name. The first
sign-off run on it failed ``structure`` (a loop through ``output16669`` and ``place13722``, two
drivers on ``s_axi_awready``), ``equiv`` (``s_axi_awready`` and ``s_axi_wready`` differ) and the
workload bench on the final netlist. ``flow/isc_top/final.tcl`` renames such a net before the
netlist is written, and run 20's finish was run again with it. The trunk rule with double width
on M7 only left no M6.W.3 marker (run 19: 38).

Sign-off of top run 20
----------------------

Own checks on the final databases: the top's floorplan, routed-layer and keep-out checks pass,
SLVT is 11.00% of 31,826 cells, all 16 chains shift on the final netlists (longest 2,160 flops),
and the four-state reset run passes.

=====================================  =======================  =======================
Top, sign-off                          Run 19                   Run 20
=====================================  =======================  =======================
Setup, func, SS                        -63.1 ps (53)            -29.1 ps (48), aclk to clk
Hold, func, FF                         -15.9 ps (179)           -13.4 ps (68), row_data inputs
Setup, shift, SS                       -2,033 ps (424)          met
Slew over 320 ps                       58 pins, 465.5 ps        6 pins, 381.4 ps
Port register clock skew               within 41.7 ps           41.97 ps (2 of 257)
Equivalence                            lane scan pins differ    pass (6 of 6)
RTL check                              compare_class            pass
Power grid                             buffer on no net         pass
Static IR drop                         not analysed             1.57% VDD, 1.74% VSS
DRC                                    38 M6.W.3 markers        clean
Power                                  177.9 mW                 178.5 mW
=====================================  =======================  =======================

The run also fails ``levels``, since the lane's own report fails, and ``record``, since
runs/signoff.csv still holds run 19's figures.

Output budgets (review S4): every ``gate_`` and ``row_ready`` output meets its budget in both
modes, setup at SS at least +54.4 ps (``gate_valid``) and hold at FF at least +82.7 ps
(``gate_time``).

Flat timing
-----------

``scripts/flat_timing.sh`` on both sign-off layouts (SPEF at SS and FF on every lane instance):

::

   Mode   Corner | Setup WNS         TNS   Fail |  Hold WNS         TNS   Fail | Port set. Port hold
   func   slow  |    -118.5     -2452.1     91 |       2.2         0.0      0 |    -118.5      53.9
   shift  slow  |     818.8         0.0      0 |       2.2         0.0      0 |     818.8      53.9
   func   fast  |     171.3         0.0      0 |     -13.4      -336.0     74 |     189.4       4.2
   shift  fast  |    1360.8         0.0      0 |     -13.4      -336.0     74 |    1360.8       4.2

   Mode   Corner |      top  u_lane0  u_lane1  u_lane2  u_lane3  u_lane4  u_lane5  u_lane6  u_lane7 |  Spread   Offset
   func   slow  |    756.4    675.5    750.9    776.7    743.6    675.4    774.8    776.2    743.3 |   101.3    -81.0
   func   fast  |    494.2    464.0    496.8    495.8    492.7    463.9    510.7    495.6    492.5 |    46.8    -30.3

Shift closes flat (run 19: -2,136.8 ps at SS). The functional misses are the top's own
``row_data`` hold and the configuration bus into lanes 0 and 4, whose registers clock 81 ps
before the top's at SS. The tree balanced the lane pins to within 42 ps at SS on placement
parasitics (523.8 to 566.1 ps); after routing the western column (lanes 0 and 4, nearest the
clock root) is 81 ps early against the spec's 41.7 ps. The branches to the far lanes are slower
on the routed wires than on the M5 estimate that the tree was sized with. The rebudget waits
for this: a set written from this run would carry the clock offset into the lane's budgets.

Not done in this run
--------------------

- The lane port rebudget (scripts/rebudget.tcl is ready).
- A second ECO round, since each round routes every net again (about 40 minutes).
- The fixes committed after the run was built: the decision's reset branch, ``aclk`` sized at
  SS alone, the port-register buffer in the lane's ECO, a chain's first buffer taken back.
- ``runs/signoff.csv`` still holds the figures of lane run 15 and top run 19; the sign-off runs
  of this pass were not started with ``--record``.
