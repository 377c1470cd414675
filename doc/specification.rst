Withernsea-ISC specification
============================

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter.
Camera lines arrive on a 128-bit stream. The top cuts a 32x32 crop for each
cell and hands it to one of eight identical lanes. Each lane runs a fixed
three-layer INT8 network and returns eight class scores. The top restores
event order, applies per-class thresholds and a coincidence abort, and queues
one decision per classified cell for the pulse-gate driver.

The design is built on ASAP7 at 1.2 GHz. One hardened lane partition
(``isc_lane``) is placed eight times under the top (``isc_top``). Ports and
registers as seen by a user are listed in the interface document. This
document gives the behaviour, the arithmetic, the clocking, the floorplan and
every number that verification needs.

Levels and parameters
---------------------

======================  ============  ===================  ================
Level                   Module        Instances            Planned cells
======================  ============  ===================  ================
Lane partition          ``isc_lane``  ``u_lane0`` to 7     27,000
Top                     ``isc_top``   one                  24,000 own logic
======================  ============  ===================  ================

Lanes 0 to 3 form the south row from west to east, and lanes 4 to 7 the north
row, so lane 4 sits above lane 0. ``OC_WIDTH`` (W below) is the output-channel
width of the MAC array. It is a parameter of ``isc_lane`` that the top never
overrides. Its value is chosen from 6 to 10 after the first synthesis, as the
one whose lane cell count comes nearest 27,000. The first synthesis gave 37,277
cells at W = 8, 34,060 at 7 and 29,999 at 6, so W is 6. At 6 a lane needs
27,796 cycles a cell and eight lanes sustain one cell per about 5,400 cycles,
inside the limits of 32,000 and 5,920.

The top's size is set by the words that it registers on their way from the row
port to the lanes and from the lanes to the gate port. It does little
arithmetic. The frozen RTL holds these register bits:

==================  ====================================================  =====
Unit                Main registers                                        Bits
==================  ====================================================  =====
row ingress         input, hold and line stages of a beat, with its       670
                    time, event and the settings sampled on the line
dispatcher          table of eight entries (event, fire time, sequence,   953
                    flags), 32-line record of starts
crop broadcast      word delays at the hub, and a crop word and a         904
                    configuration word for each lane pair
result collect      eight 128-bit capture registers, four far-lane        2,276
                    repeaters and four near-lane offers of 128 bits,
                    the select
decision            compare, decide and gate registers, seven queue       584
                    entries behind the gate register
AXI slave           request, write data, read data, ``WEIGHT_LO``         127
control registers   ``THRESH``, settings, counters, configuration word    443
reset tree          one register a branch                                 10
Total                                                                     5,967
==================  ====================================================  =====

ASAP7 has no flop with an enable, so most of these bits take a multiplexer
beside their flop. The select, the compare and argmax, the counters and the
buffers on the spine's wires add the rest. Synthesis of top run 21 gave 23,934
cells, about four cells a register bit (5,967 x 4 = 23,868), and the top's RTL
has not changed since (run 25 reads the same count). The top is therefore
planned at 24,000 cells. The first estimate of 15,000 was too small,
mainly because of the result path, whose 2,276 bits alone take about 9,000
cells at that rate.

Clocks and modes
----------------

========  ==============  ====================  ===================
Clock     Port            ``func``              ``shift``
========  ==============  ====================  ===================
``clk``   ``clk``         833.333 ps (1.2 GHz)  5.0 ns (200 MHz)
``aclk``  ``s_axi_aclk``  1666.667 ps           5.0 ns, with ``clk``
========  ==============  ====================  ===================

Both clocks come from the PLL on two pins at its keep-out. Every rising edge
of ``s_axi_aclk`` coincides with a rising edge of ``clk``. Both are created
on their ports with their first edge at time zero, so every path between them
is an ordinary synchronous path of one ``clk`` period. The design holds no
divider, clock mux or synchronizer.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift``,
``test_mode`` is held at 1 and ``scan_en`` is an ordinary input on ``clk``.
``test_mode`` holds every SRAM chip enable low. Every flop is a scan flop.
Coarse clock gates (``clock_gate``, an ICG) stop the MAC array, the
post-processing unit, each SRAM bank group and idle register groups. Their
test enable is ``scan_en``, and each is forced open while its domain's reset
is active.

Resets
------

===================  ======  ==========================  ================
Reset                Domain  Kind                        Minimum length
===================  ======  ==========================  ================
``rst_n``            core    active low, synchronous     16 ``clk`` cycles
``s_axi_aresetn``    AXI     active low, synchronous     4 ``aclk`` cycles
===================  ======  ==========================  ================

``rst_n`` is registered at the pin and distributed by a registered reset tree
of three stages in all (pin register, spine register, lane register). The
internal core reset therefore starts and ends three cycles after the pin. The
minimum length covers that depth, the crop and configuration pipelines, and
two ``aclk`` edges, so that the AXI side sees the core reset
before it ends. ``s_axi_aresetn`` is registered once at the pin on ``aclk``.

A core reset clears the ingress, the dispatcher and its counters, the crop
pipeline, the lanes (but not their weight memories), the result path, the
decision queue and every core register. It does not stop the configuration
pipeline: a weight word that has left the control registers is written in
every lane's weight memory during the reset, and a ``SHIFT`` value on the bus
is lost in every lane, whose shift fields the reset clears. The pipeline is
empty when the reset ends. It clears each register to
0, except ``CLASS_ENABLE``, which it sets to 0xFF because a mask of 0 would
stop every class from sorting after each reset. An AXI reset clears only the
AXI protocol state and the weight holding register (``WEIGHT_LO``). Each can
be applied alone, in any cycle, and both together.

While the internal core reset is active, ``row_ready`` and ``gate_valid`` are
low and the AXI port accepts no address or data. While the AXI reset is
active, the AXI port accepts nothing and drives ``s_axi_bvalid`` and
``s_axi_rvalid`` low. An AXI access that has been accepted but not answered
when a core reset starts is answered with SLVERR once the core reset is
seen, and a write in it may or may not have taken effect. For this rule a core
reset starts at the first ``clk`` edge that samples ``rst_n`` low. An access
whose response is raised after that edge gets SLVERR. A weight word written
by an access answered OKAY is held by every lane, and one written by an access
answered SLVERR is held by every lane or by none. An AXI reset during
an access that the core has not yet performed cancels it, and one that the
core has performed is not answered.

After a core reset the ingress discards beats until the first change of
``row_time`` (see Framing). A transfer offered in the first cycle after a
reset ends is handled normally.

Row stream and framing
----------------------

The stream carries one camera line in 12 beats. Beats 0 to 3 carry channel 0,
beats 4 to 7 channel 1 and beats 8 to 11 channel 2, 16 pixels a beat with
pixel 0 in bits 7:0. ``row_sof``, ``row_last``, ``row_event`` and
``row_time`` are held for all 12 beats of a line, and ``row_time`` is the
line's own capture time in core cycles, different on consecutive lines.

The ingress accepts at most one beat every two cycles (``row_ready`` is low
in the cycle after each accepted beat), because each beat leaves as two 64-bit
crop words. A beat whose ``row_time`` differs from the previous beat's is
beat 0 of a new line. Then:

* A new line that arrives while the previous one has fewer than 12 beats
  makes the ingress take the new line's first beat, then emit the missing
  beats as zero words (``row_ready`` stays low meanwhile), count one framing error, and mark every cell open on the
  short line malformed.
* A 13th and later beat with an unchanged ``row_time`` is discarded, counts
  one framing error per line, and marks every cell open on that line
  malformed.

So every line sends exactly 24 words on the crop bus. The first beat after a
core reset only records ``row_time``. It and later beats with the same time
are discarded without a framing error.

Cells, dispatch and drop
------------------------

A cell starts on a line with ``row_sof`` while ``CTRL.ENABLE`` is 1. Its crop
is the 32 lines from that line on, columns ``CROP_X`` to ``CROP_X`` + 31,
where ``CROP_X`` is 0, 16 or 32 (``CROP_SEL`` 0, 1 or 2), sampled on the
start line and stored with the cell. The crop of channel c is beats
4c + ``CROP_X``/16 and the next one, so a crop line is 12 words: words 0 to 3
hold channel 0, 4 to 7 channel 1 and 8 to 11 channel 2, each word 8 pixels in
column order with the first pixel in bits 7:0.

At most one cell starts on a line. The dispatcher keeps a 32-line record of
starts (start flag, lane or drop mark) and a table with one entry a lane. On a
start line it gives the cell to the first free lane at or after the
round-robin pointer, and moves the pointer to the lane after it. A lane is
free when its table entry is empty and ``lane_idle`` is high. The entry is
filled at dispatch (event ID, fire time, sequence number, flags) and emptied
when the lane's result passes the oldest-first select. Dispatch follows the
start line's first beat by at most 12 cycles, plus the padding of a short line
ahead of it (see Cycle count). A cell that finds no
free lane is dropped and counted in ``DROP_COUNT``. It gets no decision. With
``CTRL.ENABLE`` at 0 a ``row_sof`` line starts no cell, is not dropped and
takes no part in the coincidence test, but it is still entered in the record
of starts as an ignored cell so that its 32nd line is judged like any other.

Every cell, dispatched, dropped or ignored, closes after exactly 32 of its own
lines. Because at most one cell starts on a line, at most one cell reaches its
32nd line on any line, and ``row_last`` is judged against that cell alone. If
its 32nd line lacks ``row_last`` and it was dispatched, it is malformed. A
``row_last`` on a line where no cell closes counts in ``STREAM_COUNT`` and
is charged to no cell. Any number of crops can overlap.

The crop bus carries all 24 words of every line. For each word, lane i's
``crop_take`` is 1 when lane i holds a cell open on that line and the word's
beat lies in that cell's own column window. ``crop_start`` is 1 with the first
taken word of a cell, together with ``crop_event``. A lane therefore takes
exactly 384 words per cell, 12 a line, whatever other cells are open.

Coincidence, decision and order
-------------------------------

The timestamp of a cell is ``row_time`` of its start line. On each start
(dispatched or dropped), if a cell has started since the last core reset and
(``row_time`` - last start time) mod 2^32 is less than ``COINC_WINDOW``, the
new cell is coincident, and so is the previous cell if its table entry is
still filled. The last start time is then updated. ``COINC_WINDOW`` is
sampled on the start line. A window of 0 marks nothing.

The fire time is the start line's ``row_time`` plus ``TRANSIT_DELAY``
(mod 2^32), with ``TRANSIT_DELAY`` sampled on the start line.

Decisions leave in dispatch order. Each dispatched cell gets a sequence
number, and the select passes only the captured result whose number is the
next one due. For the result the decision unit computes:

* ``gate_bin``: the class of the highest signed score, the lowest index on a
  tie.
* ``gate_reason``: 3 (malformed) if the cell is malformed, else 2
  (coincident) if it is coincident, else 1 (below threshold) if the score of
  ``gate_bin`` is less than ``THRESH[gate_bin]`` or bit ``gate_bin`` of
  ``CLASS_ENABLE`` is 0, else 0 (sorted).
* ``gate_sort``: 1 when ``gate_reason`` is 0.
* ``gate_event`` and ``gate_time``: the cell's event ID and fire time.

In the compare stage, class c is below threshold when ``score[c]`` <
``THRESH[c]`` (signed) or bit c of ``CLASS_ENABLE`` is 0. The argmax does not
look at the mask, so the bin stays the class of the highest score, and a cell
whose highest score falls in a disabled class leaves with reason 1 and
``gate_sort`` 0. A disabled class that is not the argmax changes nothing.
Because scores saturate at 32767 and the compare is strict, no threshold can
stop a saturated score from sorting. To stop a class, you clear its bit.

The flags are read from the table when the result passes the select. A
cell's result does not wait for its 32nd line to end. A short or long 32nd
line that is found after the result has passed the select is counted in
``FRAME_COUNT`` and does not change the decision.
Thresholds and ``CLASS_ENABLE`` are read two cycles later, in the compare
stage. The decision queue holds 8 decisions, its head being the gate output
register. A full queue stops the select, captured results wait beside their
lanes, and their lanes stay busy for dispatch, so new cells are dropped, never
lost.

Result path
-----------

Registers counted after the lane's result register:

=====  ==============================  ==============================
Stage  Near lanes (1, 2, 5, 6)         Far lanes (0, 3, 4, 7)
=====  ==============================  ==============================
1      capture register                capture register
2      oldest-first select             spine repeater
3      threshold compare, argmax 1     oldest-first select
4      argmax 2, bin, reason, time     threshold compare, argmax 1
5      queue head (gate output)        argmax 2, bin, reason, time
6                                      queue head (gate output)
=====  ==============================  ==============================

A decision enters the queue head directly when the queue is empty or its head
is leaving. So the oldest pending cell without contention reaches
``gate_valid`` at most 6 cycles after its lane raises ``res_valid``. An
assertion in the top checks this bound.

Lane network
------------

Activations are unsigned 8-bit, weights signed 8-bit, biases signed 16-bit
and accumulators signed 24-bit. Shifts are arithmetic to the right
(truncation toward minus infinity). The input x[c][r][k] is the crop, channel
c, row r, column k. Padding reads 0 outside 0 to 31 (layer 1) or 0 to 15
(layer 2).

=====  =====================================================================
Layer  Definition
=====  =====================================================================
1      a1[o][r][k] = sat8(relu(bias1[o] + sum over c<3, dy<3, dx<3 of
       w1[o][c][dy][dx] * x[c][r+dy-1][k+dx-1]) >> SHIFT1), o < 8;
       p1[o][r][k] = max of a1[o] over rows 2r, 2r+1 and columns 2k, 2k+1
       (16x16x8)
2      a2[o][r][k] likewise from p1 with w2[o][c][dy][dx], c < 8, o < 16,
       bias2 and SHIFT2; p2 is its 2x2 max-pool (8x8x16);
       g[o] = (sum of p2[o] over 64 pixels) >> 6
3      s[o] = sat16((bias3[o] + sum over i<16 of w3[o][i] * g[i]) >> SHIFT3),
       o < 8
=====  =====================================================================

sat8 clips to 0 to 255 and sat16 to -32768 to 32767. relu(v) is max(v, 0).
The accumulator cannot overflow. The largest magnitude, 72 x 255 x 128 plus
a bias of 32768, is about 2.4 million against 8.4 million for 24 bits.

Weight image
------------

Each lane has two weight banks (bank 0 and bank 1) of 256 words. Bank b holds
the weights of output channels 8b to 8b+7, the weight of channel 8b+j in bits
8j+7 to 8j of each word.

=============  ========================================  ==================
Word address   Contents                                  Banks used
=============  ========================================  ==================
0 to 26        layer 1 tap t = 9c + 3dy + dx             0
32 to 103      layer 2 tap t = 9c + 3dy + dx, at 32 + t  0 and 1
112 to 127     layer 3 input i, at 112 + i               0
128, 129       bias1, channels 4h to 4h+3 at 128 + h     0
130, 131       bias2, channels 8b+4h to 8b+4h+3          0 and 1
132, 133       bias3, channels 4h to 4h+3 at 132 + h     0
=============  ========================================  ==================

A bias word holds four biases, channel 4h+j in bits 16j+15 to 16j. Words
that no layer uses are never read. ``SHIFT1``, ``SHIFT2`` and ``SHIFT3`` are
5-bit fields of the ``SHIFT`` register.

Lane operation and memories
---------------------------

Every memory is a ``fakeram_256x64`` behind ``sram_256x64``: 256 words of 64
bits, single port, read data one cycle after the address, no write mask.

============  =====================================================  =======
Banks         Layout                                                 Count
============  =====================================================  =======
image         crop row r in bank r mod 4, word (r div 4) x 12 + w    4
feature       pooled row r in bank r mod 4, word (r div 4) x 16 + k  4
weight        see Weight image                                       2
============  =====================================================  =======

An image word w is crop word w of the row. A feature word holds the 8
channels of one pooled pixel, channel j in bits 8j+7 to 8j.

A tile is four vertically adjacent output pixels at one column. Tiles run in
bands of four rows, and within a band from column 0 up, so columns 2k and
2k+1 of a band give two rows of pooled pixels. For each tile the sequencer
issues one tap a cycle (c, dy, dx in that nesting order), with no gap between
tiles. The four input rows of a tap are consecutive, so they lie in the four
banks exactly once. The tile fetch reads all four banks in one cycle and
rotates them by (y + dy - 1) mod 4. The weight fetch reads both weight banks
at the tap's address and supplies the W weights of the pass's channels. Each
accumulator takes one product a cycle and hands its sum to a drain register
at the end of a tile.

The output channels are covered in passes of W. A pass of layer 1 writes its
channels of each pooled pixel by read, merge and write when W is below 8.

Cycle count
-----------

With P1 = ceil(8/W), P2 = ceil(16/W) and P3 = ceil(8/W), a lane takes exactly

    N(W) = 4 + P1 x (6912 + 16) + P2 x (4608 + 16) + P3 x (16 + 16)

cycles from the cycle after it takes its last crop word to the first cycle of
``res_valid``. Each pass costs its taps (256 tiles of 27 taps, 64 tiles of 72
taps, or 1 tile of 16 taps) and 16 cycles for the bias load, the pipeline
fill and the drain. The next pass starts only after the drain, so a pass
never reads a bank that the previous pass is still writing. The reference
model gives:

===  ======  ===========================
W    N(W)    Cell interval, eight lanes
===  ======  ===========================
6    27,796  5,399
7    27,796  5,399
8    16,212  3,951
9    16,212  3,951
10   16,212  3,951
===  ======  ===========================

The crop path, from the cycle that takes a beat at the row port to the cycle
in which a lane takes its words, is at most 12 cycles, plus 2 cycles for each
beat padded ahead of it. The result path is the
one listed above. A lane whose result passes the select is free for a start
line whose first beat is taken 4 or more cycles later. A lane is therefore
busy for dispatch from its start line until between N(W) + 2 and N(W) + 24
cycles after the beat that carries its last crop word, plus any wait in the
result path.

The interval is (15,360 + N(W) + 32) / 8, where 15,360 is 32 lines at 480
cycles and 32 cycles cover the crop pipeline and the result path. The limits
are 32,000 cycles for the scores and 5,920 cycles for the interval.

Configuration
-------------

Software writes the weights and the ``SHIFT`` register only while
``CTRL.ENABLE`` is 0 and ``STATUS.DRAINED`` is 1. Such writes at any other
time are refused with SLVERR and change nothing. Each accepted weight word and
``SHIFT`` value is broadcast on the configuration bus to every lane:

==================  ======================================================
``cfg_addr``        Meaning of ``cfg_data``
==================  ======================================================
0 to 511            weight word: bank ``cfg_addr[8]``, word ``cfg_addr[7:0]``
512                 ``SHIFT``: bits 4:0, 12:8 and 20:16
==================  ======================================================

Lane ports
----------

Every lane port is on the lane's north edge. Every input is captured by a flop
next to its pin and every output is driven by a flop next to its pin, so both
sides of a lane port are register to register.

=====================  ===  ==================================================
Port                   Dir  Use
=====================  ===  ==================================================
``clk``, ``rst_n``     in   core clock and the reset tree's lane branch
``crop_valid``         in   a crop word is on ``crop_word``
``crop_word[63:0]``    in   crop word
``crop_take``          in   this lane takes the word
``crop_start``         in   the word is the first of this lane's new cell
``crop_event[15:0]``   in   event ID, valid with ``crop_start``
``res_valid``          out  scores are ready, held until taken
``res_ready``          in   the capture register takes the scores
``res_score[127:0]``   out  score o (signed 16-bit) in bits 16o+15 to 16o
``res_event[15:0]``    out  event ID of the scored cell
``cfg_valid``          in   configuration write
``cfg_addr[9:0]``      in   configuration address
``cfg_data[63:0]``     in   configuration data
``lane_idle``          out  no cell received, computed or held
``test_mode``          in   holds the SRAM chip enables low
``scan_en``            in   scan shift enable
``scan_in[1:0]``       in   scan chain inputs
``scan_out[1:0]``      out  scan chain outputs
=====================  ===  ==================================================

Floorplan
---------

One lane outline of 231.66 x 94.23 um is placed eight times in a top die of
1133.514 x 235.17 um. The lane's width follows from its SRAMs and its height
from its cell area. The top's size follows from the lane, the channels, the
PLL keep-out and the spine. The figures below come from the floorplan scripts
(``flow/isc_lane/geometry.tcl`` and ``floorplan.tcl``,
``flow/isc_top/geometry.tcl``) and their reports on the current netlists.
The placement site is 0.054 x 0.27 um.

Lane
~~~~

Each memory is a ``fakeram_256x64`` of 16.72 x 42 um with all its pins on
one long edge, on M4. The ten banks stand along the south edge of the core in
five pairs. The two banks of a pair face each other pin edge to pin edge
across a logic channel. The west bank is mirrored (MY), so that its pins face
east, and the east bank is upright (R0), so that its pins face west. From west
to east the pairs are weight 0 and 1, image 0 and 1, image 2 and 3, feature 0
and 1, and feature 2 and 3. The weight pair lies under the configuration pins
and the weight fetch. The image and feature pairs lie under the MAC array, so
that the tile fetch, which reads four banks of one kind each cycle, can sit
between the two groups. Each channel opens north onto the logic above the
SRAMs.

The channel is 12 um between pin edges, rounded up so that the east bank
starts on a site. 16.72 + 12 = 28.72 um becomes 532 sites (28.728 um), which
leaves a channel of 12.008 um. Cell rows stop 2 um short of each SRAM edge,
which leaves 8.008 um of each channel's width to cells. These are logic
channels, not plain channels.

A pair is 2 x 16.72 + 12.008 = 45.448 um wide. Pairs repeat every 45.468 um
(the pair width rounded up to 842 sites). The banks of neighbouring pairs
therefore stand back to back, 0.020 um apart. The core is 4 x 45.468 +
45.448 = 227.32 um wide, rounded up to 4,210 sites (227.34 um). A margin of 8
rows (2.16 um) surrounds the core. It is also a whole number of sites (40)
and of M4 tracks (45), which keeps the M4 pins of the banks, flush with the
core's south edge, on track. The die is 227.34 + 2 x 2.16 = 231.66 um wide.

The core height is set so that the synthesized, scan-inserted cells, the taps
and the SRAMs fill 54% of the core. Synthesis gives 30,174 cells of 3,674.7
um2, 3,153 of them flops. The floorplan step first swaps every flop for a scan
flop (SDFH), which brings the cells to 3,904.6 um2.

======================================  ==============
Contents                                Area (um2)
======================================  ==============
Cells, scan flops in place              3,904.6
SRAMs, 10 x 16.72 x 42                  7,022.4
Taps, about 2,740 of 0.029 um2          79.9
Total                                   11,006.9
======================================  ==============

The taps are estimated from the rows. The 162 rows beside the SRAMs ((42 + 2)
/ 0.27, rounded down) get an endcap at each end in each of the five channels,
which is 1,620. The 171 rows above get two endcaps and, in the platform's
checkerboard at 25 um, a tap every 50 um, which is 171 x (2 + 227.34 / 50) =
1,119.5. Then 11,006.9 / (0.54 x 227.34) = 89.66 um, rounded up to 333 rows,
gives a core height of 89.91 um, filled to 53.8%. Because the number of rows
above the SRAMs depends on the height, the script repeats the sum three times.
The die is 89.91 + 2 x 2.16 = 94.23 um tall, and its area is 21,829.3 um2.
Tapcell inserted 1,970 endcaps and 774 taps (80.0 um2 in all). After placement the lane holds 29,630
cells of 3,858.3 um2, and cells, taps and SRAMs fill 53.6% of the core. The clock tree, the
repairs and the ECO add the rest: as built (lane run 23, routed), the lane holds 35,283 cells
of 4,371.3 um2, taps and fill aside, and its sign-off run reads a utilization of 56.1%.

All signal pins, the clock included, are M5 pins on the north edge, which
faces the spine. The configuration pins lie over the weight pair, the crop
pins over the image pairs and the result pins over the feature pairs. The
clock pin is at the middle of the edge (x = 115.83 um), with the reset, test
and scan pins beside it, so that the lane's tree grows from its centre. Lanes
route on M1 to M6 and carry supply pins on M6.

Top
~~~

Lanes 0 to 3 form the south row in R0, with their pins facing north. Lanes 4
to 7 form the north row, mirrored about the x axis (MX) so that their pins
face south. Both rows face the spine between them. The die keeps the lane's
edge margin of 8 rows (2.16 um).

The spine's height is set by the wires between the hub and the lanes. Each
lane has 153 pins that serve it alone (result, take, start, idle and scan).
The other 159 pins (crop word and event, configuration, reset, test mode and
scan enable) are buses and controls that run once along each half of the
spine. With the hub at the midpoint, each half carries four lanes' pins and
one copy of the shared ones, 4 x 153 + 159 = 771 wires. The horizontal layers
above the M1 and M2 rails are M4 (0.048 um pitch) and M6 (0.064 um pitch), which
give 20.83 + 15.63 = 36.46 tracks per um of height. Half of those tracks are
counted, because the hub's logic routes in the spine too. Then 771 / (0.5
x 36.46) = 42.29 um, rounded up to 157 rows, gives a spine of 42.39 um.

The die is 2 x 2.16 + 2 x 94.23 + 42.39 = 235.17 um tall, and the north row
starts at y = 2.16 + 94.23 + 42.39 = 138.78 um.

The width is set by the PLL keep-out. It is 45 x 45 um, on the south edge,
centred a third of the die width (W) from the west corner. Lane 0 sits at the
west end of the south row. Lanes 1 to 3 are packed against the east edge, with
plain channels of 11.988 um between them (12 um rounded down to 222 sites). A
plain channel's width must also separate the keep-out from the lane east of
it, so its east edge at W / 3 + 22.5 + 11.988 must not pass the west edge of
lane 1 at W - 2.16 - 3 x 231.66 - 2 x 11.988. Solved for W:

    W = 4.5 x 231.66 + 3 x 11.988 + 1.5 x (22.5 + 11.988) + 1.5 x 2.16 = 1133.406 um

W is rounded up to a multiple of three sites (0.162 um), so that W / 3 lies
on the site grid, which gives 1133.514 um. The die area is 266,568.5 um2. The
keep-out is then centred on 1133.514 / 3 = 377.838 um and spans x = 355.338 to
400.338 um and y = 0 to 45 um. West of it, 121.5 um lie between lane 0's east
edge (233.82 um) and the keep-out, and that room holds the AXI block.

Each lane's x is rounded down to a multiple of 0.432 um, the common grid of
the M5 tracks (0.048 um) and the sites (0.054 um). Off the tracks the router
finds no access point for some lane pins. The columns therefore start at
2.16, 412.128, 655.776 and 899.424 um. The channels between columns 1, 2 and 3
stay 11.988 um, the gap between the keep-out and lane 1 closes to 11.79 um,
and lane 3 ends 0.27 um short of the core's east edge.

The keep-out holds a placement blockage and routing obstructions on M1 to M7.
The rows that cross it are cut to keep taps and endcaps out of it. The M8 and
M9 grid passes over it. The ``clk`` and ``s_axi_aclk`` pins sit on its north
edge at x = 376.860 and 378.828 um, 1 um either side of its centre on the
track grid, where the PLL outputs leave it.

The control column is the space between lane columns 0 and 1, from x = 233.82
to 412.128 um over the full die height. The spine runs across the die from y
= 96.39 to 138.78 um. Their blocks are placed as follows:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Block
     - Place (um)
     - Reason
   * - row ingress
     - fenced, x 235.8 to 410.1, y 138.78 to 233.01
     - under the 180 ``row_`` pins on the north edge
   * - AXI slave and control registers
     - fenced, x 235.8 to 353.3, y 2.16 to 96.39
     - over the ``s_axi_``, reset, test and scan pins on the south edge, west
       of the keep-out
   * - clock root buffers
     - above the keep-out, left free of the fences
     - next to the clock pins
   * - decision queue, and the logic from ``gate_ready`` to its registers
     - fenced, x 971.35 to 1131.35, in the spine
     - ``gate_ready`` enables every queue register in the cycle it arrives,
       after a 330 ps input budget
   * - dispatcher, crop broadcast, result select and decision logic
     - not fenced, placed along the spine around its midpoint
     - between the lanes that they serve

The 56 ``gate_`` pins are on the east edge within the spine's height. The top
routes on M1 to M7. Its grid is an M8 and M9 mesh that reaches the lanes' M6
straps through M7 vias.

Clock structure
---------------

Both clocks enter at the keep-out's north edge. The tree builder gives
``clk`` two trees, one to the eight lane clock pins and one (``clk_regs``) to
the top's registers, and ``s_axi_aclk`` a short tree to the AXI-side
registers in the control column. A trunk net, which drives only tree buffers,
gets twice the spacing on M2 to M7 and twice the width on M7. M6 keeps the
minimum width, because an M6 width of an even multiple of the minimum breaks
the M6.W.3 rule.

Each lane builds its own tree from its clock pin. The lane's timing views
give the tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, but sign-off and flat timing measure a lane's clock as
the mean arrival at its registers, which lies above the midpoint of the two.
The lane's abstract stage therefore measures that mean on the lane's final
database and extracted parasitics, one corner per session
(``flow/scripts/clock_insertion.tcl``, written to
``build/isc_lane/abstract/isc_lane_insertion_CORNER.txt``), and the top
targets it. On lane run 20:

======  =======================  =======================  ==================  ==================
Corner  ``min_clock_tree_path``  ``max_clock_tree_path``  Midpoint            Mean at registers
======  =======================  =======================  ==================  ==================
SS      194.9 ps                 277.9 ps                 236.4 ps            268.7 ps
FF      127.0 ps                 185.6 ps                 156.3 ps            165.6 ps
======  =======================  =======================  ==================  ==================

The lane as built (lane run 23) reads a mean at its registers of 274.9 ps at
SS and 170.1 ps at FF; the integration notes (Lane clock pin and the top's
trees) give its views' figures by corner and edge. These are estimates,
because the lane's trees load the SRAMs' clock pins, whose view is typical
only. The top's balance step
(``flow/isc_top/balance_trees.tcl``) and its ECO read them again on each run.

After the tree builder, the balance step reshapes the top's trees as follows:

1. The tree builder's delay buffers are removed. It sizes them from a model of
   a buffer's delay that is far too small on this kit, so they can add
   nanoseconds instead of the lanes' insertion delay.
2. Register-tree leaves that hang on a distant branch behind wire buffers
   (``wire*`` or ``max_length*``, both from the tree's wire repair) are
   given a new branch buffer at their centre, driven from the same net as
   their nearest last-level branch.
3. Every lane clock pin gets one buffer, then every lane clock pin but the
   latest gets a chain ahead of it, sized to the latest pin's arrival. This
   runs twice, because a chain also loads the branch that drives its
   neighbours. The first buffer gives each lane a chain that the routed top's
   ECO can trim (below).
4. A chain ahead of the ``clk_regs`` tree delays the top's registers to the
   lanes' mean register arrival, which is each lane pin's arrival plus the
   mean insertion delay above, averaged over the eight lanes. The registers
   on both sides of a lane port then see the same mean arrival.
5. A chain between the ``s_axi_aclk`` port and its tree brings the mean
   ``aclk`` register arrival to the mean arrival of the ``clk`` registers that
   exchange data with ``aclk`` registers, through logic in either direction.
   The other ``clk`` registers do not count.

A chain is a string of ``BUFx4_ASAP7_75t_L`` buffers placed at its load. The
lane pin and register chains are sized on the sum of their SS and FF gaps,
because a buffer chain is about twice as fast at FF as at SS, while the wires
that it balances are not. Sized on the sum, the two corners miss by about the
same amount in opposite directions. The ``aclk`` chain is sized at SS alone,
because its crossings to ``clk`` are setup paths at SS, and hold at FF is left
to the hold repair. A chain starts with one buffer and grows in up to four
rounds, each sized by the mean delay of the buffers added so far, until the gap
is less than half a buffer. An overshooting chain gives back buffers, its first
one too. A gap below 10 ps gets no chain.

The balance step works on placement estimates, which are far from the routed
wires: in run 20 the pins of lanes 0 and 4, behind one long wire and no chain,
came 119.9 ps before those of lanes 2 and 6 at SS after routing, where the
estimate had put all eight pins within 42 ps. The routed top's ECO
(``flow/isc_top/eco_clock_trim.tcl``) therefore measures each lane's mean
register arrival (pin arrival plus the mean above) on the extracted
parasitics, at SS and FF, and adds buffers to or takes them from the end of
that lane's chain by the rounded ratio of its summed gap to the top's mean
register arrival over the summed delay of a chain buffer. A chain keeps at
least one buffer, so that only the chain's own short nets change. Late port
registers of the top are left on their leaves: runs 21 and 22 tried two ways of
taking delay off them in the ECO, and both made the port skew worse.

Allowed clock spread
~~~~~~~~~~~~~~~~~~~~

Every lane port budget counts from the mean clock arrival at the lane's own
registers, and the top's side of the port is timed from its own registers.
Sign-off holds the registers on a level's port paths within 5% of the period
of that level's mean arrival (41.7 ps at 1.2 GHz), so that a budget written
against the mean holds for each of them. The same window is applied across the
lane boundary, at SS and at FF, in flat timing of all eight instances:

* the eight lanes' mean register arrivals lie within 41.7 ps of one another,
  so that one budget set, written from the worst instance, fits the others
  to within the window that sign-off already allows inside a level, and
* each lane's mean lies within 41.7 ps of the mean of the top's ``clk``
  registers, so that the registers on the two sides of a lane port are at
  most 2 x 41.7 = 83.3 ps apart, 10% of the period.

``scripts/flat_timing.sh`` measures both and fails when either is exceeded.

Port budgets
------------

=========  ===========  =======================================================
Level      Ports        Budget
=========  ===========  =======================================================
top        ``row_``     450 ps input and output delay on ``clk``
top        ``gate_``    330 ps input and output delay on ``clk``
top        ``s_axi_``   750 ps input and output delay on ``aclk``
lane       all          55% of the period each way at first, rebudgeted once
                        from flat timing of the farthest instance
=========  ===========  =======================================================

Lane budgets are written against the farthest lane of each interface, from
the interface's own source: the hub for the crop and result buses and the
control column for the configuration bus. The crop and configuration buses
carry one register stage per lane pair in the spine and far lanes' results
one repeater.

Power
-----

The static IR drop limit is 3% of the 0.7 V supply per rail, 21 mV from a
bump to any cell. Because the drops of the two levels add, the limit is
shared. The lane keeps 0.5% (3.5 mV), from its M6 supply pins to its cells.
The top's grid gets 2.5% (17.5 mV), from the bumps to the lanes' M6 straps and
to the top's cells. The top takes the larger share because it carries the
current of all eight lanes from bumps 50 um apart, while a lane's grid carries
only the current of one lane, over a few microns from an M6 strap. The SRAMs
alone, at 1.5 mW each, draw 15 mW a lane, 21 mA at 0.7 V, and the eight lanes
draw 120 mW, 171 mA, through the top's grid.

==========  ==========================================  ==========================
Level       Grid                                        Fed from
==========  ==========================================  ==========================
lane        M1 and M2 rails, M5 straps 0.12 um wide     the top's M7 straps, where
            every 2.7 um, M6 straps 0.288 um wide       they cross the M6 straps
            every 5.4 um (the supply pins)
top         M5 and M6 straps every 10.8 um, M7, M8      16 um bumps, one every
            and M9 straps (0.544, 1.6 and 1.6 um        50 um in each direction
            wide) every 10.8 um                         per rail, ``VSS`` offset
                                                        half a pitch from ``VDD``
==========  ==========================================  ==========================

The lane's M5 straps are at half the M6 pitch. At the full pitch the lane's
share was exceeded at the north mouth of the weight pair's channel, where the
weight clock tree and hold buffers gather.

Every active SRAM counts at no less than 1.5 mW. The kit's view charges 1.345
pJ on each clock edge, which is 2 x 1.345 pJ x 1.2 GHz = 3.2 mW for an SRAM
clocked in every cycle. That is above the floor, and nothing is added to the
view. An SRAM whose bank group's clock gate is closed draws no clock power.
Because the view is typical only, the power and IR drop figures are
estimates.

SLVT cells stay at or under 35% of the cells at each level.

Releases
--------

=======  ===========  ==============================================================
Release  Commit       Change
=======  ===========  ==============================================================
1.0      ``cbcbbf2``  first release, signed off on run 25
1.1      ``d8596d9``  class sort enable (``CLASS_ENABLE``) and the broadcast repair,
                      signed off on lane run 31 and top run 32
=======  ===========  ==============================================================

Release 1.1
~~~~~~~~~~~

Release 1.1 adds ``CLASS_ENABLE`` at byte address 0x018 (register index 6),
one bit a class, and the compare-stage rule given under Coincidence, decision
and order. Its reset value is given under Resets, and the outcome of a write
that meets a decision in the compare stage in the interface document under
Where requests meet. With every bit at 1 the design behaves exactly as release
1.0. The only change that software can see is then that 0x018 answers OKAY,
where release 1.0 answered DECERR.

No port, memory, clock or budget changes. The argmax, the bin, the order of
reasons and the five and six cycles from a lane's result register to the gate
output stay as they are.

Release 1.1 also mends the configuration broadcast under a core reset, so that
a weight word reaches every lane or none (see Resets). That repair changes the
lane's RTL as well as the top's, so both levels of release 1.1 are laid out
again from synthesis, with the 1.1 RTL in the tree. The class enable was first
made as an ECO on release 1.0's routed top. Its scripts and patches are kept in
``eco/release-1.1/`` and run at commit ``c94eceb``.
