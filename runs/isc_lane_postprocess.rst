Lane post-processing drain select
=================================

After run 11 the placed lane met its placement target with only +2.3 ps of setup slack at
SS, and all 40 worst endpoints were the ``biased`` registers of ``u_post_process``:

::

   Startpoint: u_mac_array/tile_done$_SDFF_PP0_
   Endpoint: u_post_process/g_channel[4].biased[23]$_SDFF_PP0_
   arrival 777 ps, required 780 ps

Cause
-----

The path held the drain select (``pixel_index = tile_done ? 0 : step``, fanned out to the
4:1 select of 24 bits in every channel, 154 ps of buffers), the 24-bit bias add (246 ps) and
the ReLU in one cycle. The clock tree and routing were still to come, so the margin was too
small to keep.

Fix
---

The selected drain word is now registered, so the select and the bias add sit in separate
cycles. Two smaller paths of the same kind got the same cut: the per-layer shift amount
and the pooled byte that feeds the 14-bit global-average sum. The post-processing pipeline
is one cycle longer. Its last feature write and its last average sum now land 12 cycles
after a pass's last tap, inside the 16 cycles that each pass allows, so the lane still
takes exactly N(W) cycles a cell.

The lane unit testbench matched the golden model bit for bit at OC_WIDTH 6, 8 and 10 with
three seeds each, and every cell took exactly N(W). All nine top-level bench runs and the
four-state run pass.

=========================================  ===========  ===========
Placed lane, SS, ``func``                  Run 11       Run 12
=========================================  ===========  ===========
Setup WNS                                  +2.3 ps      +26.6 ps
Setup TNS                                  0            0
Hold WNS (ideal clocks)                    +10.8 ps     +9.0 ps
Worst ``biased`` register                  +2.3 ps      +109.5 ps
Cells                                      29,385       29,630
Cell area                                  3,797.5 um2  3,858.3 um2
Utilization                                53.65%       53.62%
Die                                        231.660 x    231.660 x
                                           93.690 um    94.230 um
=========================================  ===========  ===========

The worst path is now the MAC operand fan-out, from ``u_tile_fetch/pixel[8]`` through about
36 loads into a multiplier's product register, 758.7 ps against 785.3 ps required. The
shift mode's setup slack at SS fell from +891 ps to +614 ps, on the ``scan_en`` buffer tree,
and the FF hold miss on the SRAM write enables (-12.2 ps) waits for hold repair after the
clock tree. The extra area made the lane 0.54 um taller, so the lane views and the top were
rebuilt afterwards.
