Integration notes
=================

Withernsea-ISC is delivered as one top block (``isc_top``, 1133.514 x 235.170
um) that contains eight placed copies of one hardened lane partition
(``isc_lane``, 231.66 x 94.23 um). The top's own floorplan script places the
lanes, so the top's layout and netlist are complete as delivered. The lane's
views are delivered as well, for timing, verification and any assembly of your
own around the lanes. Release 1.0 is signed off (run 25), and so is release
1.1 (lane run 31, top run 32). Release 1.1 adds one
register and mends the configuration broadcast under a core reset, as described
at the end of these notes. The README lists what is closed and what is open, and
signoff/pending gives each open item with its figure.

Measured figures below name their run. The latest are lane run 31 and top run 32, the
release 1.1 layout of both levels, built by ``make signoff`` of commit ``d07065d``
(runs/isc_run31.rst, runs/isc_run32.rst). runs/table.rst lists every run. Figures of
earlier runs stand only where they are kept as history, and say so.

Views
-----

``make handoff`` copies every view into ``build/handoff/`` (set
``HANDOFF_DIR`` to write elsewhere) and lists each file with its source, its
size and its source's time in ``MANIFEST``. It depends on the final stamps of
both levels and on the lane abstract, so make runs whatever flow stage is out
of date first. It never reruns a stage itself. ``make signoff`` builds the
views after ``scripts/signoff_all.sh`` whether or not its checks pass, so that
the views of the best routed databases are always at hand, and then fails with
the checks' status. None of the views is committed.

===================  ===================================  ==========================  =======================================
View                 File in ``build/handoff/``           Built by                    What you use it for
===================  ===================================  ==========================  =======================================
lane layout          ``isc_lane/isc_lane.gds``            ``make lane-abstract``      merging the lane into a layout of your
                                                                                      own (the top's GDS already holds it)
lane abstract        ``isc_lane/isc_lane.lef``            ``make lane-abstract``      placing and routing next to the lane
lane timing views    ``isc_lane/lib/isc_lane_ss.lib``,    ``make lane-abstract``      timing the top with the lanes as blocks
                     ``_tt.lib``, ``_ff.lib``                                         at SS and FF (TT is for power analysis)
lane netlist         ``isc_lane/isc_lane.v``              ``make lane-final``         LVS, gate-level simulation, flat timing
lane parasitics      ``isc_lane/spef/isc_lane_ss.spef``,  ``make signoff``, else      flat timing with the lane netlist
                     ``_tt.spef``, ``_ff.spef``           ``make lane-final``
lane constraints     ``isc_lane/sdc/func.sdc``,           the checkout                timing the lane out of context
                     ``shift.sdc``
top layout           ``isc_top/isc_top.gds``              ``make top-final``          chip assembly, with the lanes merged in
top netlist          ``isc_top/isc_top.v``                ``make top-final``          LVS, gate-level simulation, flat timing
top parasitics       ``isc_top/spef/isc_top_ss.spef``,    ``make signoff``, else      flat timing with the top netlist
                     ``_tt.spef``, ``_ff.spef``           ``make top-final``
top constraints      ``isc_top/sdc/func.sdc``,            the checkout                timing the top in each mode
                     ``shift.sdc``
flat timing reports  ``flat/summary.txt`` and             ``scripts/flat_timing.sh``  timing across both levels, port slack
                     ``flat/MODE_CORNER/``                (in ``make signoff``)       of every lane instance, clock arrival
===================  ===================================  ==========================  =======================================

``make handoff`` fails when any of these inputs is missing, when the lane
abstract's GDS is not the lane's final GDS, and when flat timing read other
netlists than the final ones. Rerun ``make lane-abstract`` or
``scripts/flat_timing.sh`` in those cases. The flat reports are handed over
whether or not flat timing passed, and the manifest repeats its verdict line.

The SPEF files are the sign-off run's extraction at SS, TT and FF when that
run extracted the final netlist (its layout netlist equals ``6_final.v``).
Otherwise the flow's single ``6_final.spef`` is handed over as
``isc_lane.spef`` or ``isc_top.spef``. In lane run 31 and top run 32 the
three sign-off files of each level are identical, byte for
byte, since the kit has a single extraction rule file (``rcx_patterns.rules``).
Both netlists are flat, so a slash belongs to an instance name. The sign-off
SPEF says so with ``*DIVIDER |``, and the flow's SPEF leaves the slashes bare.
``scripts/flat_timing.sh`` shows how to read either into OpenSTA.

The SDC files read as they stand. Each one sources only
``/opt/signoff/sdc.tcl``, which is installed with the ``signoff`` command and
is not copied. It provides ``at_mean_arrival``, the clock arrival that every
port budget counts from, and it runs in OpenROAD and OpenSTA. Without it no
SDC file of either level can be read.

The top has no abstract of its own. The flow writes no LEF or Liberty view of
``isc_top``.

Lane outline and placement
--------------------------

The lane's outline is 231.66 x 94.23 um and its core 227.34 x 89.91 um. It
routes on M1 to M6, so the top can route across it on M7 only. All 313 signal
pins, the clock included, are M5 pins on the north edge between x = 2.448 and
229.128 um in the lane's own frame. The specification lists them under Lane
ports, and the interface document (Withernsea-ISC interface, Lane ports)
gives their behaviour.

Lanes 0 to 3 form the south row in R0, so their pins face north. Lanes 4 to 7
form the north row mirrored about the x axis (MX, ``FS`` in DEF), so their
pins face south. Both rows face the spine between them, which holds the hub
and is 42.39 um tall. ``flow/isc_top/place_lanes.tcl`` places them as below
(read from the final database of top run 32; the origin is the DEF location,
the lower left corner of the placed outline).

=========  =====  ===========  ====================
Instance   Row    Orientation  Origin (um)
=========  =====  ===========  ====================
u_lane0    south  R0           (2.160, 2.160)
u_lane1    south  R0           (412.128, 2.160)
u_lane2    south  R0           (655.776, 2.160)
u_lane3    south  R0           (899.424, 2.160)
u_lane4    north  MX           (2.160, 138.780)
u_lane5    north  MX           (412.128, 138.780)
u_lane6    north  MX           (655.776, 138.780)
u_lane7    north  MX           (899.424, 138.780)
=========  =====  ===========  ====================

A lane's x must be a multiple of 0.432 um, so that it sits on the M5 track
grid and on the site grid. Off the tracks the router finds no access point for
some lane pins. The plain channels are 12 um at most. In top run 32 they are
11.988 um between lanes and 11.790 um between the keep-out and ``u_lane1``.

Supply
------

The lane's supply pins are its M6 straps. ``VDD`` and ``VSS`` each have 18
horizontal straps, 0.288 um wide, on a 5.4 um pitch, from x = 2.16 to 229.5
um. Inside the lane they feed M5 straps every 2.7 um and the M1 and M2 rails.

The top's grid reaches them from above. The chip's bumps (16 um pads, one
every 50 um in both directions for each rail, ``VSS`` offset half a pitch
from ``VDD``) land on the M9 straps. M9 and M8 straps are 1.6 um wide on a
10.8 um pitch, and M7 straps 0.544 um wide on the same pitch. Over a lane the
top's M7 straps cross the lane's M6 straps, and ``flow/isc_top/pdn.tcl`` joins
them with M6 to M7 vias at a cut pitch of 0.078 um. If you build your own
grid, it must reach every M6 strap of every lane in the same way.

The static IR drop limit is 3% per rail, shared between the levels because
their drops add.

=====  ==============  ============================================================
Level  Share per rail  Measured
=====  ==============  ============================================================
lane   0.5%            0.21% (lane run 31 sign-off, worst rail, VDD; VSS 0.20%)
top    2.5%            1.48% (top run 32 sign-off, worst rail, VDD; VSS 1.39%)
=====  ==============  ============================================================

Every active SRAM counts at 1.5 mW, which is an estimate.

Clocks and resets at the top's ports
------------------------------------

=================  ===========================================================
Port               What the chip must provide
=================  ===========================================================
``clk``            1.2 GHz core clock from the PLL, on the keep-out's north
                   edge at (376.860, 45.120) um
``s_axi_aclk``     the PLL's 2:1 output, rising with every other rising edge of
                   ``clk``, at (378.828, 45.120) um
``rst_n``          active low, synchronous to ``clk``, at least 16 cycles
``s_axi_aresetn``  active low, synchronous to ``s_axi_aclk``, at least 4 cycles
``test_mode``      0 in functional operation, 1 during scan shift
``scan_en``        0 in functional operation, timed on ``clk`` during shift
=================  ===========================================================

The AXI master must run on ``s_axi_aclk`` itself. The design holds no
synchronizer, so an asynchronous master needs its own bridge outside the
block. The clock pin positions are the centres of their M5 pins in top run 32. The other port groups
sit on fixed edges: ``row_`` on the north edge above the control column,
``gate_`` on the east edge at the spine, and the AXI, reset and test ports on
the south edge west of the keep-out.

Lane clock pin and the top's trees
----------------------------------

The lane's ``clk`` pin is on M5 at x = 115.824 to 115.848 um on its north
edge. Each lane builds its own tree from that pin. Its timing views give the
delay from the pin to the lane's registers as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the abstract stage adds the mean arrival at its
registers, measured on the final lane. The figures below are read from
``build/isc_lane/abstract``, which ``make lane-abstract`` wrote from the final
database of lane run 31, one corner per run (the mean at TT is not measured).

======  ================  ================  ================  ================  ==================  ===============
Corner  Min, rise (ps)    Min, fall (ps)    Max, rise (ps)    Max, fall (ps)    Mean at regs (ps)   Pin cap. (fF)
======  ================  ================  ================  ================  ==================  ===============
SS      218.2             236.2             323.2             346.7             270.9               8.76
TT      167.0             174.1             253.0             267.1             not measured        9.12
FF      137.5             140.6             212.8             223.4             166.2               9.68
======  ================  ================  ================  ================  ==================  ===============

The top's tree builder puts the lanes' clock pins on a tree of their own and
the top's registers on a second one (``clk_regs``). Then
``flow/isc_top/balance_trees.tcl`` balances the trees as follows, sizing each
chain of ``BUFx4`` buffers at the slow corner:

* The tree builder's own delay buffers are taken out. It sizes them from a
  model of a buffer's delay that is far too small on this kit, so they added
  nanoseconds instead of the lanes' insertion delay.
* Each lane's clock pin gets one buffer, and each but the latest then gets a
  chain ahead of it, sized to the latest lane pin's arrival.
* The register tree gets a chain ahead of its root, sized so that the mean
  arrival at the top's registers equals the lanes' mean register arrival. That
  is the arrival at each lane pin plus the lane's mean register arrival behind
  its pin, which the lane's abstract stage measures on the final lane
  (``build/isc_lane/abstract/isc_lane_insertion_slow.txt`` and ``_fast.txt``),
  averaged over the eight lanes. The views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` give only the spread behind the pin; their midpoint
  lies about 30 ps below the mean at SS.
* ``s_axi_aclk`` gets a chain behind its port, sized so that the mean arrival
  at the ``aclk`` registers equals that at the ``clk`` registers they exchange
  data with, in either direction.

These chains are sized on placement estimates, which do not hold after
routing (run 20: the lanes' pins 42 ps apart on the estimate, 119.9 ps apart at
SS on the extracted parasitics). The routed top's ECO therefore trims each lane
pin's chain on the extracted parasitics, by whole buffers, to bring each lane's
mean register arrival to the mean at the top's registers at SS and FF
together (``flow/isc_top/eco_clock_trim.tcl``). An integrator who places the
lane elsewhere balances its clock pin the same way: pin arrival plus the
measured mean insertion, against the mean arrival at the registers on the
other side of its ports.

History: the lane pin chains came after top run 19. In its flat timing the
lanes' clock pins were up to 144 ps apart at SS, which flat timing saw as skew
between the lanes' registers (late analysis, flat timing of top run 19 with
lane run 15):

======  ===========================  =======================  ================  ==============
Corner  Top clk registers (ps)       Lanes' registers, mean   All clk, skew     aclk, skew
======  ===========================  =======================  ================  ==============
SS      657.7 to 776.7               625.6 to 769.8           195.1             131.8
FF      434.1 to 546.7               415.3 to 532.5           162.9             21.1
======  ===========================  =======================  ================  ==============

Within one lane the registers spread at most 50.9 ps at SS and 45.8 ps at FF.

With the measured insertion and the ECO's trim (flat timing of lane run 31 and top run 32, both
sign-off layouts),
the mean register arrivals of ``clk`` were, in ps:

======  =======  =======  =======  =======  =======  =======  =======  =======  =======  ======  ========
Corner  Top      Lane 0   Lane 1   Lane 2   Lane 3   Lane 4   Lane 5   Lane 6   Lane 7   Spread  Offset
======  =======  =======  =======  =======  =======  =======  =======  =======  =======  ======  ========
SS      757.9    735.7    733.5    759.1    766.2    735.3    733.6    758.9    765.4    32.7    -24.4
FF      502.2    485.4    486.8    486.0    510.5    485.3    486.8    485.9    509.7    25.2    -16.9
======  =======  =======  =======  =======  =======  =======  =======  =======  =======  ======  ========

Spread is between the lanes and offset is the worst lane's from the top's registers, both within
the 41.7 ps that the specification allows.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its clock
at the level being timed, and every minimum delay is 0. The top's inputs are
driven by ``BUFx4_ASAP7_75t_R`` and its outputs carry 4 fF.

================  ==========================================  ============================  ============================
Interface         Ports                                       ``func``                      ``shift``
================  ==========================================  ============================  ============================
row stream        ``row_`` inputs and ``row_ready``           450 ps on ``clk``             450 ps on ``clk``
decision          ``gate_ready`` and ``gate_`` outputs        330 ps on ``clk``             330 ps on ``clk``
AXI4-Lite         ``s_axi_`` inputs and outputs               750 ps on ``aclk``            750 ps on ``aclk``
core reset        ``rst_n``                                   417 ps on ``clk``             2,500 ps on ``clk``
test mode         ``test_mode``                               held at 0                     held at 1
scan enable       ``scan_en``                                 held at 0                     2,500 ps on ``clk``
scan data         ``scan_in``, ``scan_out``                   417 ps on ``clk``, over six   2,500 ps on ``clk``
                                                              cycles
================  ==========================================  ============================  ============================

The six cycles on the scan ports in ``func`` are a multicycle path. The scan
flops still check their scan input against the clock there, and a chain's
first and last flop can lie across the die from its port, so those paths get
one shift period.

The lane's budgets are internal to the block. Each lane interface (crop bus,
result bus, configuration bus, status, reset branch and test ports) is
budgeted against the farthest lane of that interface, from its own source.
The document titled 'Lane port budgets' gives the budget of each lane
interface in each mode, and the document titled 'Lane instance port slack'
gives the worst port slack of every placed instance. The lane's own inputs
are driven by ``BUFx4_ASAP7_75t_R`` and its outputs carry 2 fF, which stand
for the top's spine buffers and capture registers.

The lane's Liberty views give each input's setup and hold as single values,
taken at an ideal input slew, so they do not see a slow edge at the pin.
Flat run 22 read 931 ps of slew at ``crop_word[11]`` of lanes 3 and 7, behind
a long top wire with no buffer, and -59.2 ps of setup where the top's own
sign-off read +101.4 ps. The views therefore carry a transition limit of
80 ps on every data input (``flow/scripts/lib_input_limit.py``), so that the
top's repair buffers such wires and its electrical check judges them. Keep
the slew at the lane's inputs within it wherever you place the lane.

Scan and test mode
------------------

Every flop is a scan flop. The lane has two chains (``scan_in[1:0]`` to
``scan_out[1:0]``), each of 1,576 flops in lane run 31. The top has sixteen.
In the current flow (``flow/isc_top/scan_stitch.tcl``), chain c is stitched
as follows:

1. ``scan_in[c]`` drives chain c mod 2 of lane c/2 (rounded down), so chains
   0 and 1 run through ``u_lane0``.
2. That lane chain's ``scan_out`` drives a slice of the top's ``clk`` flops.
   The slices are equal shares of those flops from west to east, given to the
   chains in the order of their lanes' x, and each is walked in 10 um columns.
3. The chain whose ``scan_out`` pin is nearest the ``s_axi_aclk`` flops then
   passes a lockup latch on ``clk`` (``DLLx1``) and all the ``s_axi_aclk``
   flops. The latch is transparent while ``clk`` is low, so the first
   ``s_axi_aclk`` flop sees the data half a cycle late, whatever the skew
   between the two trees.
4. The chain ends at ``scan_out[c]``.

A scan flop has only an inverted output, so a chain inverts its data once per
flop. The latch does not invert.

In top run 32 (final netlists of both levels, ``scripts/sim_scan_shift.sh``,
every chain shifting), the top's 5,977 flops and the lanes' 16 chains make
chains of 1,681 to 2,161 flops. Chain 1 holds the latch and 2,048 flops, 472
of them the top's own:

=====  ======  ====================  =====  ======  ====================
Chain  Flops   Top's own, lane       Chain  Flops   Top's own, lane
=====  ======  ====================  =====  ======  ====================
0      1,917   341, ``u_lane0`` 0    8      2,132   556, ``u_lane4`` 0
1      2,048   472, ``u_lane0`` 1    9      2,133   557, ``u_lane4`` 1
2      2,161   585, ``u_lane1`` 0    10     2,161   585, ``u_lane5`` 0
3      2,161   585, ``u_lane1`` 1    11     2,161   585, ``u_lane5`` 1
4      1,931   355, ``u_lane2`` 0    12     1,834   258, ``u_lane6`` 0
5      1,931   355, ``u_lane2`` 1    13     1,835   259, ``u_lane6`` 1
6      1,712   136, ``u_lane3`` 0    14     1,681   105, ``u_lane7`` 0
7      1,713   137, ``u_lane3`` 1    15     1,682   106, ``u_lane7`` 1
=====  ======  ====================  =====  ======  ====================

Take the order from the netlist that you are handed, and check its source in
the manifest.

In ``shift`` mode ``test_mode`` is held at 1, which keeps every SRAM chip
enable low, so shifting never writes a memory. ``scan_en`` is an ordinary
input timed on ``clk``, and it is the test enable of every clock gate. Both
``clk`` and ``s_axi_aclk`` carry the 200 MHz shift clock in phase. In
``func`` both ``test_mode`` and ``scan_en`` are 0.

``scan_en`` reaches the SE pins through a buffer tree at both levels
(``flow/scripts/scan_enable_tree.tcl``). With it, shift setup at SS was
+665.4 ps in lane run 31, +663.5 ps in top run 32 and +637.7 ps in flat timing
of both layouts, against a shift period of 5,000 ps. Before the tree
(top run 19, lane run 15), flat timing read -2,136.8 ps.

PLL keep-out
------------

The keep-out is 45 x 45 um on the south edge, centred one third of the die
width from the west corner. In top run 32 it spans x = 355.338 to 400.338 um
and y = 0 to 45 um. ``flow/isc_top/keepout.tcl`` puts a placement blockage and
routing obstructions on M1 to M7 over it and cuts the rows that cross it, so
no cell, tap or wire below M8 lies inside it. The M8 and M9 grid straps pass
over it. The two clock pins sit on its north edge, where the PLL outputs
leave it.

Estimates
---------

The kit ships the SRAM (``fakeram_256x64``) with a typical view only. The
figures that rest on that view are estimates:

* Every timing figure of either level and of flat timing. Paths through an
  SRAM carry a derate of 10% instead of 5%, and the top carries the same 10%
  on the lane instances, whose views contain such paths.
* The lane's timing views, and its insertion delay above, since its trees
  load the SRAMs' clock pins.
* The power of both levels and the static IR drop, which count every active
  SRAM at 1.5 mW.

Changes in release 1.1
----------------------

Release 1.1 adds ``CLASS_ENABLE`` at byte address 0x018 (bits 7:0, one a class,
read and write, 0xFF after a core reset). A class whose bit is 0 never sorts:
its cells leave with ``gate_reason`` 1 and ``gate_sort`` 0. With the mask at
0xFF the block behaves as release 1.0, except that 0x018 answers OKAY where
release 1.0 answered DECERR. doc/interface.rst gives the register and its
hazard.

Release 1.1 also mends the configuration broadcast, so that a weight word
whose write is answered OKAY is held by every lane when a core reset follows
it (the specification, Resets). Software sees no other change.

For integration:

* The top's ports, pin shapes, pin order and outline are release 1.0's.
* The lane's ports and outline are unchanged, but its RTL is, so the lane is
  laid out again and every lane view is new.
* Both levels are laid out from synthesis, so the top's GDS, netlist and
  parasitics are new as well.
* The top's ``func`` constraints time the hold of the ``scan_out`` ports in
  ``clk`` periods (``-end``), including the chain that ends on ``aclk`` flops.

