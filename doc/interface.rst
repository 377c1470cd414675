Withernsea-ISC interface
========================

This is what you see at the ports and registers of ``isc_top`` and
``isc_lane``. The behaviour behind them, the network arithmetic and the
memory layouts are in the specification.

Top ports
---------

=========================  ===  ======  =============================================
Port                       Dir  Clock   Use
=========================  ===  ======  =============================================
``clk``                    in           core clock, 1.2 GHz
``s_axi_aclk``             in           AXI clock, ``clk`` divided by 2, in phase
``rst_n``                  in   clk     core reset, active low
``row_valid``              in   clk     a beat is offered
``row_ready``              out  clk     the beat is taken when both are high
``row_data[127:0]``        in   clk     16 pixels, pixel 0 in bits 7:0
``row_sof``                in   clk     the line starts a cell
``row_last``               in   clk     the line is the 32nd of the cell that closes
``row_event[15:0]``        in   clk     event ID of a cell starting on the line
``row_time[31:0]``         in   clk     capture time of the line, in core cycles
``gate_valid``             out  clk     a decision is offered
``gate_ready``             in   clk     the driver takes it when both are high
``gate_event[15:0]``       out  clk     event ID of the cell
``gate_time[31:0]``        out  clk     fire time
``gate_bin[2:0]``          out  clk     class with the highest score
``gate_sort``              out  clk     1 when the cell is to be sorted into the bin
``gate_reason[1:0]``       out  clk     0 sorted, 1 below threshold, 2 coincident, 3 malformed
``s_axi_aresetn``          in   aclk    AXI reset, active low
``s_axi_aw*``               in   aclk    write address (16 bits)
``s_axi_w*``                in   aclk    write data (32 bits) and strobes (4 bits)
``s_axi_b*``               out  aclk    write response (``bresp``, ``bvalid``; ``bready`` in)
``s_axi_ar*``              in   aclk    read address
``s_axi_r*``               out  aclk    read data and response (``rready`` in)
``test_mode``              in           1 during scan test
``scan_en``                in   clk     scan shift enable
``scan_in[15:0]``          in   clk     scan chain inputs
``scan_out[15:0]``         out  clk     scan chain outputs
=========================  ===  ======  =============================================

The AXI ports are ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. ``awprot`` and ``arprot`` are ignored.

Both streams follow the valid and ready rule: a transfer happens in a cycle
where both are high, and the offering side holds its valid and data until then.
``row_ready`` is low during a core reset, in the cycle after each taken beat,
and while the ingress pads a short line. ``gate_valid`` is low during a core
reset.

Registers
---------

Registers are 32 bits wide at byte addresses in the AXI space. Bits not listed
read 0 and ignore writes. A core reset clears every core register to 0, with
one exception: it sets ``CLASS_ENABLE`` to 0xFF, because a cleared mask would
stop every class from sorting after each reset. ``WEIGHT_LO`` is cleared by an
AXI reset. A core reset leaves ``WEIGHT_LO`` unchanged.

=========  ==================  ====  =======================================================
Address    Name                Type  Fields
=========  ==================  ====  =======================================================
0x000      ``CTRL``            RW    [0] ``ENABLE``: cells start only while it is 1
0x004      ``STATUS``          RO    [7:0] ``lane_idle`` of lanes 7 to 0; [8] ``DRAINED``
0x008      ``CROP_SEL``        RW    [1:0] 0, 1 or 2 for ``CROP_X`` of 0, 16 or 32
0x00C      ``COINC_WINDOW``    RW    [13:0] coincidence window in core cycles
0x010      ``TRANSIT_DELAY``   RW    [31:0] added to a cell's timestamp for its fire time
0x014      ``SHIFT``           RW    [4:0] ``SHIFT1``, [12:8] ``SHIFT2``, [20:16] ``SHIFT3``
0x018      ``CLASS_ENABLE``    RW    [7:0] bit c lets class c sort; a cell whose bin is a
                                     disabled class is not sorted (reason 1)
0x020+4c   ``THRESH[c]``       RW    [15:0] signed threshold of class c, c from 0 to 7
0x040      ``DROP_COUNT``      RO    cells dropped for want of a free lane
0x044      ``FRAME_COUNT``     RO    framing errors (short or long lines)
0x048      ``STREAM_COUNT``    RO    ``row_last`` on a line where no cell closes
0x04C      ``CELL_COUNT``      RO    cells dispatched
0x100      ``WEIGHT_ADDR``     RW    [8:0] next weight word: bank [8], word [7:0]
0x104      ``WEIGHT_LO``       RW    [31:0] low half of the next weight word
0x108      ``WEIGHT_HI``       WO    [31:0] high half; a write sends the word and
                                     increments ``WEIGHT_ADDR`` (mod 512); reads 0
=========  ==================  ====  =======================================================

``DRAINED`` is 1 when every lane is idle and the dispatcher table is empty.
The counters wrap at 2^32. ``CLASS_ENABLE`` is new in release 1.1. With every
bit at 1 the design behaves as release 1.0, in which 0x018 answered DECERR.

Responses
---------

=======================================================  =========================
Access                                                   Response
=======================================================  =========================
read or write of a listed register                       OKAY
read or write of any other address                       DECERR, no effect, reads 0
read of ``WEIGHT_HI``                                    OKAY, reads 0
write of ``CROP_SEL`` with value 3 in an enabled byte    SLVERR, no effect
write of ``SHIFT`` or ``WEIGHT_HI`` while ``ENABLE`` is  SLVERR, no effect
1 or ``DRAINED`` is 0
write of ``WEIGHT_HI`` with ``wstrb`` other than 0xF     SLVERR, no effect
write to a read-only register                            SLVERR, no effect
any access answered after a core reset started           SLVERR (see Resets)
=======================================================  =========================

The rows are checked in this order: an unlisted address gives DECERR before
any other SLVERR rule applies, and the last row applies to every address. A
refused write gets SLVERR whatever its strobes.
Byte strobes apply to every other register: only the bytes whose strobe is 1
are written. An accepted write with ``wstrb`` of 0 is answered OKAY and changes
nothing, although an accepted ``SHIFT`` write still resends the unchanged value
to the lanes. ``WEIGHT_LO`` is held on the ``aclk`` side and its accesses do
not wait for the core.
The address is taken as a byte address and its two low bits are ignored.

Where requests meet
-------------------

=======================================================  ==============================================
Case                                                     Outcome
=======================================================  ==============================================
AXI write and read of one register both valid in the     the write is done first and the read returns
cycle before the slave takes its next access             the new value
a write whose address and data arrive in different       the slave waits for both and takes them
cycles                                                   together; one access is open at a time, from
                                                         the cycle its address is taken to the cycle
                                                         its response is taken
weight or ``SHIFT`` write while enabled or while a       refused with SLVERR, nothing written
lane is busy
``THRESH`` or ``CLASS_ENABLE`` write while a decision    the decision uses the old or the new value;
is in the compare stage                                  the order is free
``CTRL.ENABLE``, ``CROP_SEL``, ``COINC_WINDOW`` or       a start line samples the value in force when
``TRANSIT_DELAY`` write near a start line                its first beat is taken; the order is free
                                                         when the write's address and data are taken
                                                         within the 8 cycles before it
``CTRL.ENABLE`` cleared while cells are open             open cells complete and get their decisions;
                                                         later ``row_sof`` lines start no cell
``row_sof`` with every lane busy                         the cell is dropped, counted in ``DROP_COUNT``,
                                                         and its timestamp still enters the coincidence
                                                         test
``gate_ready`` low with a full queue                     results wait beside their lanes, those lanes
                                                         stay busy, new cells are dropped; no decision
                                                         is lost or reordered
two results ready in one cycle                           they leave in dispatch order
``row_last`` missing on a cell's 32nd line               the cell is reported with reason 3
``row_last`` on a line where no cell closes              ``STREAM_COUNT`` increments, no cell is charged
short or long line                                       ``FRAME_COUNT`` increments, open cells are
                                                         reported with reason 3, the line is padded or
                                                         cut to 12 beats
=======================================================  ==============================================

Lane ports
----------

The lane's ports are listed in the specification under Lane ports. Every lane
input is registered at its pin, so the lane sees each input one cycle late.

* A lane takes a word when ``crop_valid`` and ``crop_take`` are both high, and
  restarts its word count on ``crop_start``. Words offered while it computes
  or holds a result, or before any ``crop_start``, are ignored.
* ``res_valid`` is first high N(W) cycles after the cycle in which the lane
  takes the 384th word of a cell. ``res_score`` and ``res_event`` hold until
  the transfer.
* A transfer is a cycle in which ``res_valid`` is high and ``res_ready`` is
  high. Because the lane samples ``res_ready`` through its pin register,
  ``res_valid`` stays high for one more cycle after the transfer. The capture
  register must not raise ``res_ready`` again until it has seen
  ``res_valid`` low.
* ``lane_idle`` falls two cycles after ``crop_start`` and rises two cycles
  after the transfer. It is 1 after reset.
* Configuration writes are taken in any cycle with ``cfg_valid`` high.
  Addresses 513 to 1023 are ignored. The top sends writes only while every
  lane is idle.
* ``test_mode`` and ``scan_en`` go straight to the SRAM enables and the clock
  gates, without a pin register, because a scan flop in their path would
  change its own shift behaviour.
