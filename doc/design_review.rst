Design review
=============

The plan was reviewed by reading it against the requirements, working concrete
cases through it. Each row below is a fault that was shown with a failing
case. The fix is in the specification. The last column names the bench run,
assertion or flow run that covers the fix, or the later run that will.

First review
------------

====  ===========================================  ========  ==========================================  ==============================
Row   Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ==============================
R1    ``row_sof`` on nine consecutive lines with   serious   Table of eight dispatched cells, a 32-line  bench run ``starts``
      all lanes free opened nine crops, and a               record of starts, and the last start's
      table bounded at four lost the fifth cell.            timestamp for the coincidence test.
R2    A missing or late ``row_last`` closed the    serious   Every cell closes after exactly 32 of its   bench run ``rowlast``
      wrong cell, marked a good cell malformed              own lines. ``row_last`` is judged against
      or left the last cell open for good.                  the one cell that closes on that line.
R3    A core reset in mid-line restarted the beat  serious   A change of ``row_time`` marks beat 0, and  bench run ``framing``
      count, so the stream stayed misframed.                after a reset the ingress discards beats
                                                            until ``row_time`` changes.
R4    An internal AXI clock divider stayed unknown serious   No divider. The PLL delivers ``clk`` and    bench run ``resets``; four-state
      in four-state simulation, or stopped the              ``s_axi_aclk`` on two pins. Clock gates     reset simulation (later run)
      control clock during a core reset.                    are forced open during reset.
R5    ``scan_en`` held at 1 in ``shift`` left      serious   In ``shift`` only ``test_mode`` is held.    shift-mode timing at both
      every register behind an ICG untimed.                 ``scan_en`` is timed on ``clk``.            levels; scan shift simulation
                                                                                                        (later run)
R6    Far lanes needed seven registers to the      serious   The queue head is the gate output register  assertion in ``isc_top``,
      gate output against the six-cycle limit.              and is entered directly when the queue is   bench run ``lanes``
                                                            empty, so far lanes take six cycles.
R7    The configuration bus to lane 7 needed       serious   Registered once per lane pair, and each     lane budgets and flat timing
      521 ps against a 458 ps share.                        interface budgeted from its own source.     (later run)
R8    Ten SRAMs need 420 um of logic-facing edge,  serious   Rectangular lane with the SRAMs in facing   lane floorplan run and
      more than a 145 um square lane offers.                pairs across logic channels.                ``check_lane_floorplan``
R9    At the requirements' 22,000 cycles for W =   serious   The model counts every cycle, and the RTL   ``model/isc_model.py cycles``;
      8, W = 6 would exceed 32,000 cycles.                  is simulated once at W = 6.                 ``scripts/run_width6.sh``
R10   The SRAM view draws 3.2 mW at 1.2 GHz, and   serious   Bank groups are clock gated, power is       power and IR runs at both
      the IR split was inverted against the                 taken with workload activity, and the       levels (later run)
      kit's measured drops.                                 split is 0.5% lane and 2.5% top.
R11   The last layer-1 writes to feature banks     minor     The sequencer drains post-processing        bench comparison with the
      met layer 2's first reads.                            before a pass reads what the previous one   model on every cell
                                                            writes.
====  ===========================================  ========  ==========================================  ==============================

Second review
-------------

====  ===========================================  ========  ==========================================  ==============================
Row   Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ==============================
S1    A short line in a cell with ``CROP_X`` =     serious   The ingress sends exactly 24 words every    bench run ``framing``
      32 left the lane two words short, so it               line, padding short lines and cutting long
      never computed and blocked every later                ones, and marks every cell open on that
      decision.                                             line malformed.
S2    Overlapping cells with different ``CROP_X``  serious   ``CROP_X`` is stored with each cell, the    bench run ``lanes``
      needed 24 words a line on a 12-word bus,              crop bus carries all 24 words of a line,
      so one cell was classified from the wrong             and each lane's ``crop_take`` follows its
      columns.                                              own cell's window.
S3    A lane could be given a new cell while its   serious   A lane is free only when its table entry    bench run ``backpressure``
      previous result still waited for its table            is empty, which happens when its result
      entry, so the old result left with the new            passes the oldest-first select.
      cell's fields.
S4    Output budgets leave little room for the     serious   Not yet settled. The clock trees of both    top timing after the clock
      clock insertion delay that the plan                   levels are built in a later run, and the    tree (later run)
      requires, so ``row_ready`` and the                    port registers' arrivals are then
      ``gate_`` outputs may fail after the tree.            measured.
S5    Weights written just after the classifier    serious   Weight and ``SHIFT`` writes are accepted    bench run ``axi``
      was disabled mixed old and new weights in             only while ``ENABLE`` is 0 and
      lanes that were still computing.                      ``DRAINED`` is 1, else SLVERR.
====  ===========================================  ========  ==========================================  ==============================
