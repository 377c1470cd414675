Top: detailed routing to GDS, the far clock leaves and the gate_ready input (runs 16 to 19)
===========================================================================================

Run 16: the trunk rule on M6 and M7 only
----------------------------------------

Run 16 is run 14 from the clock trees on, with the trunks' double width kept to M6 and M7
(double spacing stays on M2 to M7, commit 48421fa) and the detailed router capped at 30
iterations. The router converged:

=====================  ============================  ============================
Detailed routing pass  Run 14 (double width M2-M7)   Run 16 (double width M6-M7)
=====================  ============================  ============================
0                      14,936                        11,742
1                      not kept                      1,296
2                      not kept                      687
3                      not kept                      14
4 and 5                not kept                      4
6                      not kept                      0
after 15               164 (stopped)                 (done after 6)
=====================  ============================  ============================

Detailed routing took 42.3 minutes at eight threads, most of it in the first two passes. Global
routing read setup -163.8 ps at SS and hold -170.8 ps at FF. The hold ECO (20 buffers, 373 nets
routed again at four threads) then stopped after about an hour in detailed routing with the
DRT-1231 that the lane's ECO also met (runs/isc_lane_route.rst, lane run 14), so run 16 has no
final database. Its trees' spread (below) was in any case the next thing to fix.

Run 17: trials from run 16's placement, in a scratch folder
-----------------------------------------------------------

Far clock leaves
~~~~~~~~~~~~~~~~

After run 16's trees the top's register clock arrivals at SS spread from 664.8 to 953.7 ps
(mean about 708 ps). A listing of every register's arrival, place and leaf buffer showed 93% of
the registers between 650 and 725 ps, and about 360 between 850 and 955 ps under 20 leaf buffers
at the north end of the control column (x 278 to 357 um, y 228 to 232 um), plus two at its
south end. Walking each leaf up the tree:

::

   clkbuf_leaf_198_clk_regs@326,231 <- wire16630@396,188 <- wire16631@514,136
       <- clkbuf_5_26_0_clk_regs@645,172 <- clkbuf_4_13_0_clk_regs@645,138 <- ...

The tree builder's sink clustering had put those leaves on last-level branches 300 um east, and
its wire repair strung two to four buffers along each wire. The hold repair after the tree then
stopped at -140.3 ps (rst_n into u_reset_tree/pin_rst_n, whose leaf came at 953.7 ps) after
2,399 buffers, and setup read -328.9 ps at SS.

The fix in balance_trees.tcl groups every leaf that a wire buffer drives by its nearest
last-level branch and gives each group a sibling buffer at its centre, driven from that
branch's input net; buffers left without loads go. Hung straight on the nearest branch, 27
leaves loaded one buffer and still came at 830 ps, so the sibling is needed:

====================================  =================  ==================  ================
Run 16's placement, after the trees   Run 16             nearest branch      sibling branch
====================================  =================  ==================  ================
Top clk registers at SS (ps)          664.8 to 953.7     688.9 to 841.0      688.9 to 774.0
====================================  =================  ==================  ================

The tree reports had read the platform's clock wire figure (51 ohm/um) while the tree and its
repair used M5's (19 ohm/um); they now use M5's too. On the same database that took the
report from -102.1 ps setup and -184.6 ps hold at FF to -30.8 ps and -23.2 ps.

gate_ready
~~~~~~~~~~

With the leaves fixed, the worst path after the trees was the decision port:

::

   gate_ready (in)    136.2 ps into 34.9 fF, slew 122 ps     (input budget 330 ps)
   u_decision/wire11243/A   slew 313.8 ps, at x 945.9 um; the pin is at x 1133.3 um
   ...
   u_decision/gate_time[26]$_SDFFE_PN0P_/D   slack -108.9 ps at SS

The queue's registers were fenced within 160 um of the pins, but the logic between gate_ready and
their enables was not, and the setup repair had taken out the port's buffer. The combinational
cells of u_decision in the port's fanout (205) now join the queue fence (regions.tcl), and a
buffer kept from the repairs sits at the pin (post_cts.tcl). After the trees the gate_ready paths
no longer failed: setup -30.8 ps at SS on lane 7's result captures, hold -12.4 ps at SS and
-23.2 ps at FF, before global routing.

Global routing of the trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of the same trial read setup -109.9 ps at SS (245 endpoints) on the result
selection of u_result_collect (due[2] to sel_score[124], 767 ps of data path through four
placement buffers along the spine) and -90.1 ps on decision to result-collect paths. The top gets
no repair after global routing (DPL-0036, runs/isc_top_route.rst), so the ECO on the routed
database now repairs setup before hold at the top (eco_setup.tcl sets ``::eco_setup``).

Run 18: the trial's fixes on lane run 14
----------------------------------------

Run 18 took the top from synthesis with lane run 14's views (M5 straps every 2.7 um) and the
fixes above. Global routing cleared its overflow in nine extra iterations, and detailed routing
came to no violation after its sixth pass. Figures before the ECO, functional mode:

=========================  =====================  =====================
Top, run 18                After the trees        Global routing
=========================  =====================  =====================
Setup WNS at SS            -89.0 ps               -96.0 ps (721 endpoints)
Hold WNS at SS / FF        -15.6 / -17.7 ps       -30.3 / -54.2 ps
Top clk registers at SS    674.9 to 772.8 ps      not measured
=========================  =====================  =====================

The setup misses at global routing were the result selection (``sel_score``, -96.0 ps) and the
decision registers (``gate_event``, -62.8 ps).

The first ECO stopped in its setup repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew5640/Y' and net
   'net5639' at grid (636975, 120555): found route to 1 pins, expected 89

A routed database read afresh has no global routes for its nets, and the buffering moves build
their trees from them. The top's setup repair now uses sizing moves only. The second ECO read
the routed wires at -561.9 ps at SS, on the ``scan_en`` pins of the lanes (the flow constraints
leave scan_en free, and the lane view carries the setup of its 2.1 ns scan enable chain), and
sized 507 cells to reach -64.7 ps on two endpoints at ``u_lane3/scan_en``; the result
selection and decision paths met. It then moved or resized 1,336 cells, so 849 nets with changed
pins and 11,631 beside them lost their wires, and the router restarted at 10,817 violations.
During its second pass the machine ran out of memory, with run 19's detailed routing (21 GB)
beside it (24 GB), and the ECO was killed. Run 18 has no final database.

Run 19: lane run 15's views
---------------------------

Run 19 is run 18 with lane run 15's views (the lane that passes sign-off), from synthesis.

=========================  ==========  =====================  =====================
Top, run 19, SS            Placed      After the trees        Global routing
=========================  ==========  =====================  =====================
Setup WNS                  +7.3 ps     -73.8 ps (232)         -95.8 ps (434)
Hold WNS at FF             n/a         +9.4 ps                -41.1 ps
=========================  ==========  =====================  =====================

Register clock arrivals after the trees spread from 657.1 to 762.0 ps at SS. Detailed routing
came to no violation. The ECO read -423.0 ps at SS before its setup repair (212 endpoints, the
lanes' ``scan_en`` pins first), sized 418 cells to reach -25.3 ps on two ``sel_score``
endpoints (35.3 ps in all), took hold from -19.8 ps to +7.8 ps with 53 buffers (its margin is
10 ps), and then routed 924 nets with changed pins and 13,853 beside 1,303 new or moved cells
again.

Run 19's whole sign-off run
---------------------------

``signoff run signoff/isc_top.toml -j 13`` on run 19 (commit 019f0cb), both modes at SS, TT and
FF, with lane run 15's views: SIGNOFF FAIL, 10 checks passed, 8 open, and 13 failed only
because their pending rows (written for run 14) had nothing left to hold. Power 177.9 mW
(160.0 mW of it the eight lanes), no router violation, LVS metal trace clean, register
arrivals at ports within the clocks item's bounds. One line per class of miss:

- slack, func setup -63.1 ps at SS (53 endpoints): the result selection (``due`` to
  ``sel_score``) spans the spine; the ECO's sizing took it to -25.3 ps, and routing 14,777 nets
  again around its 1,303 changed cells gave back 38 ps.
- slack, func hold -15.9 ps at FF (179 endpoints): lane result outputs into ``capture_score``;
  the second routing came after the hold repair, which no later step checks.
- slack, shift setup -2,033 ps at SS (424 endpoints): ``scan_en`` reaches the lanes' pins and
  every SE pin through chains of slew buffers (about 25 at the top, 20 in each lane), since no
  fanout limit applies and the repairs buffer along the net's Steiner tree.
- slack, hold -2.7 ps at SS in shift and -0.04 ps at SS in func: single ``scan_en`` and
  ``scan_in[15]`` paths into SE and SI pins of the AXI block.
- electrical, slew up to 465.5 ps at SS on 58 hub pins (limit 320 ps): long hub nets routed
  again by the ECO; the top's ECO has no slew repair.
- grid and ir: ``gate_ready_pin_buffer``'s supply pins on no net, since ``global_connect``
  skips a dont_touch cell (ODB-0369), so the top's IR drop was not analysed. As a probe, not a
  sign-off result, the two pins were connected by script on a copy of the final database
  (which ODB-0369 also refused until the cell's dont_touch was cleared), and
  ``signoff run --only ir`` read 1.66% on VDD and 1.84% on VSS against 2.5%, both at a clock
  branch buffer in the spine at (527.4, 109.9), with the supply fed at the 330 and 328 bump pins
  on M9.
- structure: ten AXI inputs unread (byte-address bits and ``awprot``/``arprot``), which the
  interface ignores; listed under [[allow]] since.
- drc: 38 markers of M6.W.3 (an M6 width may not be an even multiple of the minimum) on the
  clock trunks, whose rule doubles the width on M6 and M7; the deck ran on 548 of the die's
  2,736 windows.
- equiv and rtl: the lanes' scan_in pins, rewired by the stitch; [[inserted]] takes ports only.
  And ``compare_class[1][2]``, which synthesis took as the constant 1 while the RTL register has
  no reset.

Flat timing (``scripts/flat_timing.sh``, top and lanes from their sign-off layouts and SPEF,
each lane copy by ``read_spef -path``):

======  ======  ==========  ==========  ==========  ==========  =========  =========
Mode    Corner  Setup WNS   Failing     Hold WNS    Failing     clk skew   aclk skew
======  ======  ==========  ==========  ==========  ==========  =========  =========
func    SS      -63.1       62          -0.0        1           195.1      131.8
shift   SS      -2,136.8    14,931      -2.7        5           195.1      131.8
func    FF      +176.0      0           -13.4       127         162.9      21.1
shift   FF      -947.3      7,060       -13.4       128         162.9      21.1
======  ======  ==========  ==========  ==========  ==========  =========  =========

Figures in ps. The worst slack at any lane port is -50.0 ps setup at SS and -10.7 ps hold at FF
(func). Late clock arrival at SS: the top's registers 657.7 to 776.7 ps, each lane's registers
within 50.9 ps, but the lanes apart: lanes 2 and 6 at a mean of 625.6 ps, lanes 0 and 4 at
769.8 ps. The macro tree to the lanes' clock pins is not balanced across the lanes. The worst
clock slew is 211.7 ps at SS; the SDCs set no limit for it.
