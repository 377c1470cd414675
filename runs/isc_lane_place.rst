Placed lane
===========

The placed lane meets its placement target at SS: the functional mode has 2.3 ps of setup
slack, with the scan flops, the clock gates, 5% derates (10% on the SRAMs) and 25 ps of setup
uncertainty in, against a target of no worse than -42 ps. The RTL is at ``OC_WIDTH`` 6.
``make lane-place`` produces the lane and its reports, and ``make lane-picture`` draws it.

.. image:: isc_lane_place.png
   :alt: Placed lane, SRAM pairs along the south edge and the MAC array above them

Cells are coloured by unit: MAC array red, post-processing green, tile fetch blue, weight fetch
purple, layer sequencer orange, row writer cyan, lane configuration brown, result register
pink, port buffers and glue grey. The SRAMs are dark grey, with their pin edge in black, and
the signal pins are the ticks along the north edge.

Placement
---------

Global placement is timing driven at a target density of 0.47. The scan chains are stitched
on its result, ``repair_design`` and then ``repair_timing`` run at both corners with the flow
constraints, and detailed placement legalizes.

==========================  =====================================
Figure                      Value
==========================  =====================================
Die                         231.660 x 93.690 um
Core                        227.340 x 89.370 um
Cells                       29,385 (3,797.5 um2), taps and SRAMs
                            not counted
Scan flops                  2,951, in chains of 1,475 and 1,476
Clock gates                 9
Taps                        2,731
SLVT share                  26.5% of cells
Utilization                 53.65% (cells, taps and SRAMs)
==========================  =====================================

The repair after global placement started from 10 failing endpoints at a worst slack of
-14.0 ps in the flow constraints, and ended with none.

Placement density
-----------------

The cells fill 34% of the area that the SRAMs and their halos leave free. At the platform's
target density of 0.60 the placer packed them into the western three quarters of the lane,
so the feature pairs and the east end of the result pins had no logic above them. At 0.47 the
logic reaches the fifth pair, the weight fetch moves into the weight pair's channel and the
tile fetch into the image and feature channels.

=======================  ==========  ==========
Figure (SS ``func``)     0.60        0.47
=======================  ==========  ==========
Setup WNS                -0.1 ps     +2.3 ps
Setup TNS                -0.1 ps     0
Hold WNS                 +10.3 ps    +10.8 ps
Cells                    29,312      29,385
Utilization              53.60%      53.65%
=======================  ==========  ==========

Timing
------

Each line comes from ``flow/scripts/report_timing.tcl`` in a session with one corner, on
``3_place.odb`` with estimated parasitics and ideal clocks.

=======  ======  ==========  =========  ========
Mode     Corner  Setup WNS   Setup TNS  Hold WNS
=======  ======  ==========  =========  ========
func     SS      +2.3 ps     0          +10.8 ps
shift    SS      +891.2 ps   0          +10.8 ps
func     FF      +218.5 ps   0          -10.3 ps
shift    FF      +1350.1 ps  0          -10.3 ps
=======  ======  ==========  =========  ========

The hold misses at FF are the registers that drive the feature and weight banks' write
enables, whose pins need 50 ps of hold. They are left to the hold repair after the clock
tree.

Worst paths
-----------

All 40 worst setup endpoints at SS are ``biased`` registers of ``u_post_process``. The worst
paths start at ``u_mac_array/tile_done`` and at the post-processing ``step`` counter:

::

   Startpoint: u_mac_array/tile_done$_SDFF_PP0_
   Endpoint: u_post_process/g_channel[4].biased[23]$_SDFF_PP0_

==================================================  ====================  ==========
Stage                                               Cells                 Delay (ps)
==================================================  ====================  ==========
``tile_done`` clock to QN                           SDFHx1                72.8
``pixel_index`` decode                              INVx4, NOR2x2         73.8
Fanout of the drain select, 19 and 14 loads         BUFx3, BUFx3          153.9
4:1 select of ``channel_drain``                     OA211, AO21           80.9
24-bit bias add, carry chain                        OR2, MAJ, MAJ, MAJ,   246.0
                                                    OA31, AND4, AO22
Sum bit                                             XNOR2                 26.6
Wire to the register and ReLU                       BUFx2, AND2           123.4
Setup of ``biased[23]``                             SDFHx1                28.6
==================================================  ====================  ==========

In the RTL this is ``pixel_index = tile_done ? 0 : step``, then
``total = channel_drain[pixel_index] + bias`` and the ReLU compare, all in one cycle, with
``pixel_index`` fanned out to the select of 24 bits in every channel. Registering the
selected drain word, or a decoded ``pixel_index``, ahead of the adder would move about 300 ps
off this path. Elsewhere the worst setup slack is 34.3 ps in the MAC array, 148.1 ps in the
tile fetch, 245.9 ps on the SRAM read paths and 473.0 ps into the SRAM inputs.

Run times
---------

On 8 threads, from a clean build folder:

========================================  ========
Stage                                     Time
========================================  ========
Synthesis                                 1:33
Floorplan (size, pins, SRAMs, taps,       1:10
grid)
Global placement and stitch               2:37
Repair and detailed placement             2:08
Reports                                   0:30
========================================  ========

Not done
--------

The clock tree, routing, extraction and the lane's hold repair are not part of this flow yet,
so every figure above rests on ideal clocks, estimated wires and the typical-only SRAM view,
and is an estimate. IR drop has not been run. The timing views in ``build/isc_lane/abstract``
are written from this placement, with ideal clocks.
