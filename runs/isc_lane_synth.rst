Lane synthesis at OC_WIDTH 8
============================

The lane synthesized to 37,277 cells and ten SRAMs at the default ``OC_WIDTH`` of 8, which is
38% above the planned 27,000. Width 6 gives 29,999 cells, the nearest of the accepted widths,
and the RTL now sets 6. ``make lane-synth`` runs the ORFS Yosys script with the RTL read by
``read_slang`` (``SYNTH_HDL_FRONTEND = slang``), and writes the counts to
``reports/asap7/isc_lane/base/synth_cells.txt`` in the lane's build folder.

Settings
--------

=============================  ==================================================
Setting                        Value
=============================  ==================================================
Corner                         WC (SS, 0.63 V, 100 C)
Thresholds                     LVT RVT SLVT, LVT first for flops and clock buffers
``ADDER_MAP_FILE``             empty
``SYNTH_ARGS``                 ``-noabc``, ABC's delay script after mapping
``SYNTH_HIERARCHICAL``         1, with ``SYNTH_MINIMUM_KEEP_SIZE`` 0
``DONT_USE_CELLS``             the platform's list, ``DFFHQx4`` and SLVT buffers
SRAM views                     the platform's ``fakeram_256x64`` LEF and Liberty
=============================  ==================================================

The nine clock gates stay as the RTL instantiates them (``ICGx1_ASAP7_75t_R`` behind
``clock_gate``). The SRAM views needed no run-time copy.

Cells by unit
-------------

===================  ==============  ==============
Unit                 Cells at 8      Cells at 6
===================  ==============  ==============
``mac_unit``         24,640 (32)     18,480 (24)
``post_process``     8,439           7,400
``tile_fetch``       1,656           1,575
``result_register``  929             929
``row_writer``       437             437
``weight_fetch``     422             427
``layer_sequencer``  298             295
``lane_config``      244             244
``isc_lane`` glue    164             164
``clock_gate`` (9)   18              18
Total                37,277          29,999
===================  ==============  ==============

Instance counts are in parentheses. The MAC array is about two thirds of the lane, 770 cells
for each multiply-accumulate. The same settings give these counts at the widths that were
synthesized:

========  ======  ==========
Width     Cells   Cell area
========  ======  ==========
6         29,999  3,634 um2
7         34,060  4,116 um2
8         37,277  4,554 um2
========  ======  ==========

The first synthesis, of the RTL as it first read cleanly, gave 37,180 cells at width 8. The
figures in the rest of this record are for width 8, where the decisions were taken.

SLVT share
----------

The first synthesis put 35.1% of the cells in SLVT, over the 35% allowed. 1,872 of its
13,036 SLVT cells were buffers that ABC adds for fanout, all of which global placement removes
again. Synthesis now leaves SLVT buffers out, and the repair after placement may still use
them.

=====================  ==========  ===========
Netlist                Before      After
=====================  ==========  ===========
Synthesized            35.1%       28.1%
Placed                 31.8%       31.2%
=====================  ==========  ===========

The placed figures come from different RTL (the units changed between the two runs), so
only the synthesized pair compares like with like. At width 6 the shares are 25.9%
synthesized and 26.5% placed.

Hierarchy
---------

Keeping each unit and each ``mac_unit`` as its own module helps timing here. A flat
synthesis of the same RTL, taken through placement in a scratch folder, was smaller and
slower:

========================  ============  ============
Figure                    Hierarchical  Flat
========================  ============  ============
Cells, synthesized        37,277        32,742
Cells, placed             36,673        34,292
Cell area, placed         4,768 um2     4,513 um2
SLVT share, placed        31.2%         17.4%
SS ``func`` setup WNS     +7.8 ps       -4.0 ps
SS ``func`` setup TNS     0             -17.4 ps
========================  ============  ============

Both meet the placement target. The flow keeps the hierarchical setting, for the 12 ps of
setup margin that the clock tree and routing will take.
