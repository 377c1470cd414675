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
Top                     ``isc_top``   one                  15,000 own logic
======================  ============  ===================  ================

Lanes 0 to 3 form the south row from west to east, and lanes 4 to 7 the north
row, so lane 4 sits above lane 0. ``OC_WIDTH`` (W below) is the output-channel
width of the MAC array. It is a parameter of ``isc_lane`` that the top never
overrides. Its value is chosen from 6 to 10 after the first synthesis, as the
one whose lane cell count comes nearest 27,000. The first synthesis gave 37,277
cells at W = 8, 34,060 at 7 and 29,999 at 6, so W is 6. At 6 a lane needs
27,796 cycles a cell and eight lanes sustain one cell per about 5,400 cycles,
inside the limits of 32,000 and 5,920.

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

A core reset clears the ingress, the dispatcher and its counters, the crop and
configuration pipelines, the lanes (but not their weight memories), the result
path, the decision queue and every core register. An AXI reset clears only the
AXI protocol state and the weight holding register (``WEIGHT_LO``). Each can
be applied alone, in any cycle, and both together.

While the internal core reset is active, ``row_ready`` and ``gate_valid`` are
low and the AXI port accepts no address or data. While the AXI reset is
active, the AXI port accepts nothing and drives ``s_axi_bvalid`` and
``s_axi_rvalid`` low. An AXI access that has been accepted but not answered
when a core reset starts is answered with SLVERR once the core reset is
seen, and a write in it may or may not have taken effect. An AXI reset during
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
  makes the ingress emit the missing beats as zero words (``row_ready`` stays
  low meanwhile), count one framing error, and mark every cell open on the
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
when the lane's result passes the oldest-first select. A cell that finds no
free lane is dropped and counted in ``DROP_COUNT``. It gets no decision. With
``CTRL.ENABLE`` at 0 a ``row_sof`` line starts no cell, is not dropped and
takes no part in the coincidence test, but it is still entered in the record
of starts as an ignored cell so that its 32nd line is judged like any other.

Every cell, dispatched, dropped or ignored, closes after exactly 32 of its own
lines. Because at most one cell starts on a line, at most one cell reaches its
32nd line on any line, and ``row_last`` is judged against that cell alone. If
its 32nd line lacks ``row_last`` and it was dispatched, it is malformed. A
``row_last`` on a line where no cell closes counts in ``STREAM_ERR_COUNT`` and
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
  ``gate_bin`` is less than ``THRESH[gate_bin]``, else 0 (sorted).
* ``gate_sort``: 1 when ``gate_reason`` is 0.
* ``gate_event`` and ``gate_time``: the cell's event ID and fire time.

The flags are read from the table when the result passes the select.
Thresholds are read two cycles later, in the compare stage. The decision
queue holds 8 decisions, its head being the gate output register. A full
queue stops the select, captured results wait beside their lanes, and their
lanes stay busy for dispatch, so new cells are dropped, never lost.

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
in which a lane takes its words, is at most 12 cycles. The result path is the
one listed above. A lane whose result passes the select is free for a start
line whose first beat is taken 4 or more cycles later. A lane is therefore
busy for dispatch from its start line until between N(W) + 2 and N(W) + 24
cycles after the last beat of its 32nd line, plus any wait in the result path.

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

The lane is a rectangle sized so that its synthesized, scan-inserted cells,
taps and SRAMs fill 54% of its core. The ten SRAMs stand in facing pairs, pin
edge to pin edge, across logic channels that open onto the MAC array, with the
image and feature banks nearest the array and the weight banks beside the
weight fetch. Crop, configuration and result logic sits along the north pin
edge. Lanes route on M1 to M6 and carry supply pins on M6.

The die is a rectangle. Lane 0 sits at the west end of the south row, lanes 1
to 3 are packed against the east edge with 12 um channels, and the north row
is mirrored about the x axis (MX) and aligned column by column. A 45 x 45 um
PLL keep-out, centred one third of the die width from the west corner on the
south edge, lies in a control column between lane columns 0 and 1, with the
two clock pins on its north edge. It carries placement and routing blockages
on M1 to M7. A horizontal spine between the rows holds the hub (dispatcher,
result select, decision) at its midpoint. The control column holds the clock
roots and the AXI block in its south part and the row ingress in its north
part. The top routes on M1 to M7 and its grid is an M8 and M9 mesh that
reaches the lanes' M6 straps through M7 vias.

Clock structure
---------------

The clock enters at the keep-out, drives a root buffer in the control column,
and runs up the column into a balanced trunk along the spine to each lane's
clock pin and the top's register groups. Each lane builds its own tree from its
pin. The top's tree targets the lanes' insertion delay from their timing
views, so the registers on both sides of a lane port see the same mean arrival.
``aclk`` has its own short tree in the control column, matched to the core
registers that it exchanges data with.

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

The static IR drop limit of 3% per rail is shared as 0.5% inside the lane and
2.5% for the top's grid. Each active SRAM counts at no less than 1.5 mW. SLVT
cells stay at or under 35% of the cells at each level.
