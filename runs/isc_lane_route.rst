Lane clock tree, routing and hold ECO
=====================================

Run 13 took the lane from run 12's placement to GDS on 8 threads: the clock tree, global and
detailed routing on M2 to M6, a hold ECO on the routed database and the finish. The picture
of the routed lane is ``runs/isc_lane_final.png``.

Clock tree
----------

The tree was built from the ``clk`` pin with the clock wires sized on M5's resistance. The
tree builder put each SRAM gate's clock (``clk_feature``, ``clk_image``, ``clk_weight``) on a
macro tree and delayed the register tree behind five ``delaybuf`` buffers (84 ps at SS) to
match it. After the tree the flow constraints were read again with the tree built, so the
port budgets count from the mean register arrival, and setup and hold were repaired on them.
The tree step's report, in ``func.sdc`` at each corner, still had misses:

::

   Timing at slow with func.sdc: setup WNS -8.4 ps, TNS -8.4 ps, 1 endpoints failing; hold WNS 0.7 ps
   Timing at fast with func.sdc: setup WNS 180.6 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -39.9 ps

The hold miss was on scan paths from the ``clk_drain`` branch to the ``clk_post`` branch,
whose leaf buffer read 89 ps on the platform's clock wire estimate. Repair after global
routing, on the router's parasitics, cleared both (179 more hold buffers).

Routing
-------

Global routing had no overflow on any layer (16.3% of the resources used). Detailed routing
took 15.5 minutes and ended with no violation and no antenna fault.

Hold ECO
--------

The flow's final report, which extracted the routed wires without via resistance, read hold
misses of up to -32.8 ps at FF on SRAM address pins. The sign-off run on the same database
read +2.3 ps. The difference was the extraction: sign-off gives each cut the kit's
resistance. The flow now sets the same via resistances before every extraction and reads
the final report's SPEF for its own timing reports, and both agree with sign-off.

The ECO stage reads that extraction, repairs hold to a 10 ps margin, legalizes, drops the
wires of every net whose pins changed or moved and routes them again. It inserted 74 hold
buffers and rerouted 69 nets, with no violation after detailed routing.

Results
-------

=========================================  ===========  ===========
Lane, ``func.sdc``, routed                 Before ECO   After ECO
=========================================  ===========  ===========
Setup WNS at SS (sign-off)                 +22.1 ps     +21.7 ps
Hold WNS at FF (sign-off)                  +2.3 ps      +1.8 ps
Hold buffers                               455          529
Design area (flow report)                  11,318 um2   11,323 um2
Standard cells (no taps or fill)           32,924       32,999
SLVT share                                 24.6%        24.6%
=========================================  ===========  ===========

The "after" figures are the flow's own report on the final SPEF. The ECO's 10 ps margin was
met against the flow constraints, which give the inputs no driving cell, while the worst
hold path in ``func.sdc`` is an input port path (``u_row_writer/word_capture[24]``), whose
budget depends on that driver.

Still open
----------

The sign-off run on the lane before the ECO failed only static IR drop: 0.578% on VDD and
0.621% on VSS against 0.5%. Both peaks sit at (27.9, 44.0), at the north mouth of the 12 um
channel between the two weight SRAMs, where the ``clk_weight`` tree buffer and a cluster of
hold buffers are placed. The rest of the lane stays under 2.2 mV (0.31%). The lane grid feeds
the channel's rails only from the M5 straps at a 5.4 um pitch. A denser M5 pitch over the
channel mouths is the next lane change.

Lane run 14: M5 straps every 2.7 um
-----------------------------------

The lane grid's M5 pitch went from 5.4 to 2.7 um (``pdn.tcl``), and the lane was rebuilt from
its floorplan with every other file unchanged. A listing of the VDD shapes around the peak had
shown why the channel's rails dropped: the rows between the weight SRAMs' halos run from
x 20.9 to 28.8 um, only the M5 strap at x 24.2 um crosses them, and each rail runs 4.6 um on
M1 and M2 from that strap to the ``clk_weight`` tree buffers at the row's end.

The hold ECO of this run stopped in detailed routing:

::

   [ERROR DRT-1231] Pin u_mac_array/g_pixel\[0\].g_channel\[2\].u_mac/drain\[13\]$_DFF_P_/D
   does not have access point

The register had not been touched; two new hold buffers beside it had taken its access points.
The ECO now also drops the wires of every net on a cell within 2 um of a new or moved cell
(172 cells, 138 nets with changed pins and 6,152 beside them), and routed to no violation.

Whole sign-off run (``signoff run signoff/isc_lane.toml``, lane run 14):

=========================================  ===================  ===================
Lane, sign-off                             Run 13               Run 14
=========================================  ===================  ===================
Static IR drop, VDD / VSS (limit 0.5%)     0.579% / 0.664%      0.239% / 0.21%
Setup WNS, func at SS                      +21.7 ps             +22.8 ps
Hold WNS, func at FF                       +3.0 ps              +3.7 ps
Setup WNS, shift at SS                     met                  -18.7 ps (26 endpoints)
Slew over Liberty's 320 ps                 none                 23 pins at SS, 31 at FF
Power                                      20.0 mW              20.0 mW
=========================================  ===================  ===================

Both new misses sit on the scan enable. ``scan_en`` reaches its 3,153 SE pins through a chain
of about 20 wire and slew buffers (2.1 ns at SS), which the placement repair strung along the
net's Steiner tree, as no fanout limit applies. The flow constraints time ``scan_en`` over six
core cycles behind the functional input budget (458 ps), while the shift mode gives it 55% of
its 5 ns period (2,750 ps): the chain met the first and missed the second. The slews are on the
SE pins at the end of the longest branches (342.4 ps at SS on the ``u_mac_array`` accumulator
registers).

Lane run 15: slew, setup and hold in the ECO
---------------------------------------------

Lane run 15 is run 14's routed database with a larger ECO. The lane's ``PRE_ECO_TCL``
(``eco_setup.tcl``) asks for a slew and capacitance repair with a 15% margin and for a setup
repair before the hold repair, and times ``scan_en`` with the shift budget plus 200 ps. With
2,750 ps the ECO found no setup violation, so the flow's extraction reads the chain at least
18.7 ps faster than sign-off's; the 200 ps, about a tenth of the chain, covers that as the
slew margin covers the 7% by which sign-off's slews exceeded the flow's. The ECO repaired six
nets for slew, took ``scan_en`` to the SE pins from -15.2 ps to +20.5 ps at SS in its own
timing (one cell resized), added 91 hold buffers and routed again to no violation.

Whole sign-off run on lane run 15: SIGNOFF PASS, 27 passed (frozen, antenna, rebuilt, levels,
goals, faults and record not applicable). Setup +20.5 ps at SS and hold +3.6 ps at FF in
``func``; setup +37.8 ps at SS in ``shift``; no slew, capacitance or fanout miss; static IR drop
0.240% on VDD; 20.0 mW; clock skew 45.3 ps; 32,881 placed cells, 55.36% utilization. The
figures are in runs/signoff.csv.
