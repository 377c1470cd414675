Design review
=============

The plan was reviewed by reading it against the requirements and working
concrete cases through it. Each row below is a fault that was shown with a
failing case. The fix is in the specification unless the row names the
testbench or the flow. The last column names the bench run, assertion or flow
run that covers the fix, or the later run that will.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``row_sof`` on nine consecutive lines with all lanes free opened nine crops, and a table bounded at four lost the fifth cell.
     - serious
     - A table of eight dispatched cells, a 32-line record of starts, and the last start's timestamp for the coincidence test.
     - bench run ``burst``
   * - R2
     - A missing or late ``row_last`` closed the wrong cell, marked a good cell malformed or left the last cell open for good.
     - serious
     - Every cell closes after exactly 32 of its own lines. ``row_last`` is judged against the one cell that closes on that line.
     - bench run ``rowlast``
   * - R3
     - A core reset in mid-line restarted the beat count, so the stream stayed misframed.
     - serious
     - A change of ``row_time`` marks beat 0, and after a reset the ingress discards beats until ``row_time`` changes.
     - bench run ``framing``
   * - R4
     - An internal AXI clock divider stayed unknown in four-state simulation, or stopped the control clock during a core reset.
     - serious
     - No divider. The PLL delivers ``clk`` and ``s_axi_aclk`` on two pins. Clock gates are forced open during reset.
     - bench run ``resets``; ``scripts/sim_fourstate.sh``
   * - R5
     - ``scan_en`` held at 1 in ``shift`` left every register behind an ICG untimed.
     - serious
     - In ``shift`` only ``test_mode`` is held, and ``scan_en`` is timed on ``clk``.
     - shift-mode timing in the sign-off runs of lane run 31 and top run 32 (commit ``d07065d``, top shift setup +663.5 ps at SS); scan shift simulation of both lane chains and all 16 top chains in the same runs
   * - R6
     - Far lanes needed seven registers to the gate output against the six-cycle limit.
     - serious
     - The queue head is the gate output register and is entered directly when the queue is empty, so far lanes take six cycles.
     - assertion in ``isc_top``; bench run ``lanes``
   * - R7
     - The configuration bus to lane 7 needed 521 ps against a 458 ps share.
     - serious
     - Registered once per lane pair, and each interface budgeted from its own source.
     - lane budgets rebudgeted from the flat timing of run 21 (commit ``e77463d``); lane run 31 meets them in its sign-off run, and flat timing of lane run 31 with top run 32 (commit ``d07065d``) passes every port of all eight instances
   * - R8
     - Ten SRAMs need 420 um of logic-facing edge, more than a 145 um square lane offers.
     - serious
     - A rectangular lane with the SRAMs in facing pairs across logic channels.
     - lane floorplan run; ``make lane-check``
   * - R9
     - At the requirements' 22,000 cycles for W = 8, W = 6 would exceed 32,000 cycles.
     - serious
     - The model counts every cycle, and the RTL is simulated at W = 6, which is now the default.
     - ``model/isc_model.py cycles``; bench run ``workload``; ``scripts/run_width6.sh``
   * - R10
     - The SRAM view draws 3.2 mW at 1.2 GHz, and the IR split was inverted against the kit's measured drops.
     - serious
     - Bank groups are clock gated, power is taken with workload activity, and the split is 0.5% lane and 2.5% top.
     - power and static IR drop in the sign-off runs of lane run 31 and top run 32 (commit ``d07065d``): lane 0.21% and 20.01 mW, top 1.48% on VDD and 1.39% on VSS, 179.1 mW (estimates, typical SRAM view)
   * - R11
     - The last layer-1 writes to feature banks met layer 2's first reads.
     - minor
     - The sequencer drains post-processing before a pass reads what the previous pass writes.
     - bench comparison with the model on every cell

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A short line in a cell with ``CROP_X`` = 32 left the lane two words short, so it never computed and blocked every later decision.
     - serious
     - The ingress sends exactly 24 words every line, padding short lines and cutting long ones, and marks every cell open on that line malformed.
     - bench run ``framing``
   * - S2
     - Overlapping cells with different ``CROP_X`` needed 24 words a line on a 12-word bus, so one cell was classified from the wrong columns.
     - serious
     - ``CROP_X`` is stored with each cell, the crop bus carries all 24 words of a line, and each lane's ``crop_take`` follows its own cell's window.
     - bench run ``lanes``
   * - S3
     - A lane could be given a new cell while its previous result still waited for its table entry, so the old result left with the new cell's fields.
     - serious
     - A lane is free only when its table entry is empty, which happens when its result passes the oldest-first select.
     - bench run ``backpressure``
   * - S4
     - Output budgets leave little room for the clock insertion delay, so ``row_ready`` and the ``gate_`` outputs may fail after the trees are built.
     - serious
     - No change needed. The budgets count from the mean clock arrival at the registers, and the trees hold the port registers near that mean. On the routed top of run 20 every ``gate_`` and ``row_ready`` output meets its budget in both modes: setup at SS at least +54.4 ps (``gate_valid``) and at FF +224.3 ps, hold at SS at least +151.9 ps and at FF +82.7 ps (``gate_time``). On top run 23r every output of the top meets its budget in both modes: setup at SS at least +121.4 ps (``gate_valid``) and at FF +251.4 ps (``row_ready``), hold at SS at least +96.3 ps and at FF +43.0 ps, both on AXI or scan outputs, so the ``gate_`` and ``row_ready`` outputs have at least as much.
     - sign-off runs of top runs 20 and 23r, output setup and hold items
   * - S5
     - Weights written just after the classifier was disabled mixed old and new weights in lanes that were still computing.
     - serious
     - Weight and ``SHIFT`` writes are accepted only while ``ENABLE`` is 0 and ``DRAINED`` is 1, else SLVERR.
     - bench run ``axi``

Release 1.1 review
------------------

The class sort enable of release 1.1 and its ECO plan were reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release 1.0 vectors write a random word to 0x018 and expect DECERR and read data 0. On 1.1 the write answers OKAY and sets the mask, the read returns it, and later cells of the same run leave with reason 1 where the model expects 0. The bench fails on the RTL and both netlists, and no directed case reaches the mutants of the new logic.
     - serious
     - The model, the vector generator and the testbench change with the RTL, first as patches in ``eco/release-1.1/`` and now in the tree. The model holds the register and its rule, and 0x018 leaves the DECERR probes. Directed cases cover a disabled argmax class above its threshold, a saturated score at ``THRESH`` 32767 with its class disabled, a disabled class that is not the argmax, a write in the compare stage's cycle, a write with ``wstrb`` of 0, and the reset value.
     - bench on the RTL and both netlists, coverage and mutants on the 1.1 RTL; gate-level runs in the sign-off runs of the ECO (run 29) and of the release 1.1 layout (lane run 31, top run 32)
   * - E2
     - Rerouting only the touched nets has never finished on this top. Run 16 stopped with DRT-1231 after about an hour, and the trials in runs 23 and 25 stopped with DRT-1231 on ``capture_score`` SI and SE pins that had not been touched, or took 25 minutes an iteration with 607 violations. A plan that depends on it has no route step known to finish.
     - serious
     - The ECO stage destroys the wires of the touched nets and routes them with every other wire held: in a scratch session from the placed DEF, every other signal net keeps its wires as FIXED wiring, which the router neither rips up nor moves but checks against every rule, and those far from the routed nets' guides become special nets; the routed wires are copied back (``flow/isc_top/held_route.py``). Run 28 made every held net special, and sign-off's ``routing`` and ``drc`` checks found 226 spacing violations between routed and held wires, which the router does not measure against special wires (runs/isc_run28.rst, runs/isc_run29.rst). Start nets whose wires pass within 0.1 um of a new cell on M1, V1 or M2 are routed again too. Run 27's route of the touched nets alone, in the router's two iterations that leave routed nets in place, left 51 violations on them and 16 shorts under new cells (runs/isc_run28.rst). A threshold-voltage round on the routed database's own extraction follows. If the held route fails, the stage falls back to the full reroute of release 1.0 with its slew, hold and threshold-voltage rounds. The rerouted nets are listed in the stage's reports.
     - log of the ECO stage in ``make signoff`` of run 29, with the router's violation count at each pass (runs/isc_run29.rst); ``frozen``, ``routing``, ``drc`` and ``lvs`` pass in the top's recorded release 1.1 sign-off run of run 29
   * - E3
     - The edits named the new bits, write enables, read terms and compare terms, but not the response decode. Index 6 falls in the decode's default branch, so 0x018 still answers DECERR, a write enable built from the existing OKAY term never fires, and ``equiv`` against the resynthesized RTL fails at the response register.
     - minor
     - The response decode of index 6 is one of the edits, and the new write enable is built from the request and its index, not from the existing OKAY term.
     - ``equiv`` and ``rtl`` in the top's release 1.1 sign-off run; bench read-back of 0x018
   * - E4
     - The interface said that a core reset clears every configuration register, and the 1.0 RTL clears them to 0, but the plan set the mask to 0xFF as if it were one of them. A verifier working from the interface expects 0, and with 0 every cell after a reset leaves with reason 1.
     - minor
     - The reset value of 0xFF is stated as the one exception, with its reason, in the interface's reset rule and in the specification under Resets.
     - bench read of 0x018 after each reset, and a cell sorted after a reset with the mask untouched, in the release 1.1 sign-off run
