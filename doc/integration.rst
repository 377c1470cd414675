Integration notes
=================

Withernsea-ISC is delivered as one top block (``isc_top``) that contains eight
placed copies of one hardened lane partition (``isc_lane``). You integrate the
top. The lane is built once and placed by the top's own floorplan script, so
you never place a lane yourself.

Building the views
------------------

Every view is built from a clean checkout with the installed tools
(OpenROAD-flow-scripts, OpenROAD, Yosys with ``read_slang``, Verilator, Icarus
Verilog, KLayout and the ``signoff`` command). The build folder ``build/`` may
be a link to a larger disk.

==========================  =========================================================
Target                      Result
==========================  =========================================================
``make lane-place``         the placed lane, with scan flops and two stitched chains
``make lane-final``         the routed lane after its ECO (slew, setup, hold), with its
                            netlist, SPEF and GDS
``make lane-abstract``      lane LEF, GDS and Liberty (slow, fast and typical) in
                            ``build/isc_lane/abstract/``, each Liberty view written in
                            a run of its own corner from the routed lane
``make top-place``          the placed top with eight lanes
``make top-final``          the routed top after its ECO (setup by sizing, hold), with
                            the lanes' GDS merged into its own
``make signoff``            both levels to GDS, the ``signoff`` command on each, then
                            the project's own checks (``scripts/signoff_all.sh``)
``make test``               the test suite that continuous integration runs
==========================  =========================================================

Each stage is redone only when the content of its inputs changes. The README lists what is
closed.

Clocks and resets at the top's ports
------------------------------------

=================  ===========================================================
Port               What the chip must provide
=================  ===========================================================
``clk``            1.2 GHz core clock from the PLL, entering on the keep-out's
                   north edge
``s_axi_aclk``     the PLL's 2:1 output, rising with every other rising edge of
                   ``clk``, on the same edge of the keep-out
``rst_n``          active low, synchronous to ``clk``, at least 16 cycles
``s_axi_aresetn``  active low, synchronous to ``s_axi_aclk``, at least 4 cycles
``test_mode``      0 in functional operation, 1 during scan test
``scan_en``        0 in functional operation, timed on ``clk`` during shift
=================  ===========================================================

The AXI master must run on ``s_axi_aclk`` itself. The design holds no
synchronizer, so an asynchronous master needs its own bridge outside the
block.

Port budgets
------------

The top's budgets are the specification's: 450 ps each way for the ``row_``
stream, 330 ps for the ``gate_`` port and 750 ps on ``s_axi_aclk`` for the
AXI4-Lite port. They count from the mean clock arrival at the top's port
registers. The lane's budgets (55% of the period each way at first) are
internal to the block and are listed in ``signoff/isc_lane.toml``.

Floorplan constraints
---------------------

The top is a rectangle. The PLL keep-out (45 x 45 um) sits on the south edge,
centred one third of the die width from the west corner, and carries placement
and routing blockages on M1 to M7. The top routes signals on M1 to M7 and
brings power on an M8 and M9 mesh, which the chip's bumps feed. Port groups sit
on fixed sides: ``row_`` on the north edge above the control column, ``gate_``
on the east edge at the spine, and the AXI and test ports on the south edge
west of the keep-out.

Scan
----

Every flop is a scan flop. The lane has two chains (``scan_in[1:0]`` to
``scan_out[1:0]``). The top's sixteen chains on ``scan_in[15:0]`` and
``scan_out[15:0]`` will each thread one lane chain and a share of the top's
own flops. ASAP7's scan flop has only an inverted output, so a chain inverts
its data once per flop. ``test_mode`` holds every SRAM chip enable low, so
shifting never writes a memory.
