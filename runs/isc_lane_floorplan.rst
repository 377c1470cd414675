Lane floorplan
==============

The lane is a 231.660 x 93.690 um rectangle. Its ten SRAMs stand along the south edge in
five facing pairs, and every signal pin is on the north edge, which faces the spine. The
floorplan comes from ``make lane-floorplan``, which runs the hooks in ``flow/isc_lane``:
``floorplan.tcl`` swaps in the scan flops and sizes the core, ``pins.tcl`` places the pins,
``macros.tcl`` places the SRAMs and ``pdn.tcl`` builds the grid. The sizes below are those of
the current RTL, at ``OC_WIDTH`` 6. Only the height follows the cell count: at 8 the core was
97.200 um tall.

SRAM arrangement
----------------

Each ``fakeram_256x64`` is 16.72 um wide and 42 um tall, with all its pins on one 42 um edge.
The banks of a pair face each other across a logic channel, so that the bank's pins, its read
logic and the mouth of the channel that opens north onto the MAC array lie together. The
weight pair sits at the west end under the weight fetch and the configuration pins. The image
and feature pairs follow, so that the tile fetch, which reads four banks of one kind in each
cycle, sits between the two groups under the array.

======  ===============  ===========  ==========
Pair    Banks            West bank    East bank
======  ===============  ===========  ==========
1       weight 0, 1      2.160 MY     30.888 R0
2       image 0, 1       47.628 MY    76.356 R0
3       image 2, 3       93.096 MY    121.824 R0
4       feature 0, 1     138.564 MY   167.292 R0
5       feature 2, 3     184.032 MY   212.760 R0
======  ===============  ===========  ==========

Every bank sits at y = 2.160 um, flush with the core's south edge. A bank upright (R0) has its
pins on its west edge, and mirrored (MY) on its east edge. MX and the rotations are not used,
because they move the M4 pins off the M4 tracks or turn them away from the channel.

Sizes and margins
-----------------

The figures follow from the site (0.054 x 0.27 um), the M4 pitch (0.048 um) and the SRAM
outline.

=========================  ===========  ================================================
Quantity                   Value (um)   Derivation
=========================  ===========  ================================================
Channel                    12.008       12 um, rounded up so that the east bank starts on
                                        a site (16.72 + 12.008 = 532 sites)
Pair width                 45.448       2 x 16.72 + 12.008
Pair pitch                 45.468       pair width rounded up to a site, so banks of
                                        neighbouring pairs stand back to back 0.020 apart
Core width                 227.340      4 x 45.468 + 45.448, rounded up to a site
Margin                     2.160        8 rows, also 45 M4 tracks and 40 sites
Core height                89.370       area / (0.54 x 227.340), rounded up to a row
=========================  ===========  ================================================

The height counts the scan netlist, so the core is sized after the swap:

================================  ===========
Contents                          Area (um2)
================================  ===========
Cells, scan flops in place        3,849.5
SRAMs                             7,022.4
Taps (2,726 estimated, 0.029 um2  79.5
each)
Total                             10,951.4
================================  ===========

10,951.4 um2 over 227.340 x 89.370 um is 53.9%. The taps are estimated from the rows:
an endcap at each end of a row segment, and the platform's checkerboard at 25 um, which puts
one tap every 50 um in each full row. Tapcell then inserted 2,731. Rounding the height up to a
0.27 um row takes the figure below 54% by less than 0.2 point.

Pins
----

=====================================  ======  ====================
Group                                  Pins    x span (um)
=====================================  ======  ====================
``cfg_``                               75      2.16 to 47.61
``crop_``                              83      47.63 to 113.83
``scan_in``, ``test_mode``, ``rst_n``  4       113.83 to 115.33
``clk``                                1       115.84 (the middle)
``scan_en``, ``scan_out``              3       116.33 to 117.83
``res_``, ``lane_idle``                147     117.83 to 229.50
=====================================  ======  ====================

All pins are 0.024 x 0.192 um on M5 at the north edge, spread evenly in each span and
snapped to the M5 tracks. The configuration bus lies over the weight banks, the crop bus over
the image banks and the result bus over the feature banks and the post-processing. The clock
pin is in the middle of the edge so that the lane's own tree grows from its centre.

Power grid
----------

M1 and M2 rails follow the rows. VDD and VSS straps run on M5 (0.12 um wide, 5.4 um
pitch) and M6 (0.288 um wide, 5.4 um pitch), and the M6 straps are the lane's supply pins.
No supply or signal shape lies above M6, so the top's M7 straps can cross the lane anywhere
and drop onto the M6 straps with the cut pitch that the top chooses. The SRAMs' supply pins
are M4 bars across the whole macro, 0.768 um apart, and a macro grid joins them to the M5
straps above.

pdngen places no M4 to M5 via where a strap only grazes an SRAM:

::

   [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 20.9760) - (18.8320, 21.0720) on VDD

All 110 warnings are at x = 18.79 um, the east edge of weight bank 0, where 0.04 um of the
strap overlaps the bank. The other straps across that bank connect it, and
``check_power_grid`` finds every shape of VDD and VSS connected.

Not checked here
----------------

The static IR drop of the grid has not been run. The grid follows the platform's own strap
widths and pitches.
