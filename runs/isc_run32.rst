Run 32: capture-side swaps for a late port register
===================================================

Run 32 mends the one register on which run 31's top failed sign-off (runs/isc_run31.rst):
``u_reset_tree/pin_rst_n``, with hold -3.0 ps at FF from ``rst_n`` and its clock 51.2 ps after the
mean clock arrival at SS (42.7 ps at TT), over the 41.7 ps that sign-off allows a port register.
It is ``make signoff`` of commit ``d07065d`` on run 31's ``build/``: the lane's stages are
unchanged, and the top is redone from a new stage after its ECO.

Cause
-----

Read from probes on run 31's routed database, timed as the ECO's third round times it (both
corners, the round's extraction, the constraints written against the mean clock arrival):

* The register's clock comes from ``clkbuf_leaf_278_clk_regs`` (``BUFx24_ASAP7_75t_L``, 51.5 ps
  at FF over a long leaf wire) through ``clk_slew_0_`` (``BUFx4_ASAP7_75t_L``, 43.4 ps at FF),
  the buffer that the ECO's touch-up put on its clock pin for 65.6 ps of slew at SS.
* The data path from ``rst_n`` is nine ``BUFx2_ASAP7_75t_R``, the slowest flavour, so the third
  round's hold pass, which makes the cells of a path slower, had nothing left to swap. It does not
  swap the capture register or clock cells.
* Swaps on the capture side, each keeping its footprint, so that no wire changes:

  ====================================================  ==========  =========  ===============
  cells (the rest as routed)                            hold at FF  setup D    clock at SS
  ====================================================  ==========  =========  ===============
  as routed                                             -2.8 ps     +30.1 ps   (reference)
  ``clk_slew_0_`` in SL                                 +0.1 ps     +23.9 ps   7.3 ps earlier
  register in R                                         +0.6 ps     +24.2 ps   the same
  ``clk_slew_0_`` in SL, register in R                  +3.4 ps     +18.1 ps   7.3 ps earlier
  both buffers in SL, register in R                     +6.8 ps     +11.4 ps   15.7 ps earlier
  ====================================================  ==========  =========  ===============

The leaf buffer also clocks seven ``THRESH`` bits of ``u_control_regs``.

The stage
---------

flow/scripts/eco_capture.tcl, make target ``top-capture``, between the ECO and the finish, on
the ECO's database and the extraction of its second round's wires:

1. Each register on a port path whose clock arrives more than 36 ps after the mean clock arrival
   at either corner, measured as sign-off measures it, has its clock path walked up from the
   register: a buffer that clocks at most 16 registers and no lane goes one flavour faster while
   the register's clock comes earlier and every register the buffer clocks keeps positive setup
   and hold, or loses none.
2. Each endpoint under 3 ps of hold gets the flavours of its capture register and of a buffer
   that drives only that register's clock pin that give it the most hold, with 10 ps of setup
   kept at the endpoint and positive setup and hold on the other paths through both cells.

The design's setup and hold WNS may not fall (after a full update), or the stage stops. In its
own view on run 31's database:

::

   ECO capture: 371 registers on port paths
   ECO capture: setup WNS 16.0 ps, hold WNS -2.8 ps
   ECO capture: u_reset_tree/pin_rst_n$_DFF_P_ clock 51.2 to 36.9 ps after the mean: clk_slew_0_ to BUFx4_ASAP7_75t_SL, clkbuf_leaf_278_clk_regs to BUFx24_ASAP7_75t_SL
   ECO capture: 2 clock buffers made faster, 1 port registers left over 36.0 ps late
   ECO capture: u_row_ingress/input_data[3]$_DFF_P_/D hold 2.2 to 3.5 ps, setup 17.2 ps: u_row_ingress/input_data\[3\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   ECO capture: u_row_ingress/input_data[34]$_DFF_P_/D hold 2.8 to 4.0 ps, setup 17.3 ps: u_row_ingress/input_data\[34\]$_DFF_P_ to SDFHx1_ASAP7_75t_R
   ECO capture: 2 endpoints under 3.0 ps of hold, 2 cells swapped, 0 endpoints left under the floor; setup WNS 16.0 to 16.0 ps, hold WNS -2.8 to 3.3 ps

The first pass's bound of 36 ps is the first pass's own margin under sign-off's 41.7 ps; the
register ended 0.9 ps over it, 4.8 ps under sign-off's limit, and the next buffer up its path
clocks more than 16 registers. After that pass its hold was over the 3 ps floor, so the second
pass left it in L. The stage's 51.2 ps equals sign-off's figure for run 31. A second run of the
stage on its own result, a trial on a copy of the database, found no endpoint under the floor
and changed nothing.

The stage ran inside ``make handoff`` at the end of run 31's target, which had been started
before the stage was written (05:29 UTC, 3 minutes); the finish followed (5 minutes).
``make signoff`` of the commit then found every stage up to date and ran the sign-off runs,
the own checks and flat timing.

Results
-------

The top's recorded sign-off run (``-j 8 --record``, 3,352 s, most of it ``drc``):

::

   PASS  slack        30 of 30 items passed, 306 s
           note: timed by the project's Liberty views as given, not flat: isc_lane
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  drc          3 of 3 items passed, 3352 s
   figures: ... cell_area_um2=5442.9 wire_length_um=7.6239e+05 power_mw=179.14 period_ns=0.83333 setup_slack_ns=0.015808 hold_slack_ns=0.00302 ...
   SIGNOFF PASS isc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============================  ==============================
Item                                   Run 31                          Run 32
=====================================  ==============================  ==============================
hold, func, FF                         -3.0 ps, ``rst_n`` into         +3.0 ps, ``row_data[54]``
                                       ``pin_rst_n``
setup, func, SS                        +15.8 ps                        +15.8 ps, ``row_data[99]``
port register skew, func, SS, ``clk``  51.2 ps (limit 41.7)            36.9 ps, ``pin_rst_n``
port register skew, func, TT, ``clk``  42.7 ps                         32.7 ps
power, TT, workload                    179.13 mW                       179.14 mW
verdict                                SIGNOFF FAIL, 27 passed         SIGNOFF PASS, 29 passed
=====================================  ==============================  ==============================

The other checks passed in both runs. In run 32 the clock slew was 36.8 ps at TT (limit 60 ps)
and the static IR drop 1.48% on VDD and 1.39% on VSS (limit 2.5%).

The lane's recorded sign-off run in the same target (1,116 s) gave SIGNOFF PASS isc_lane (28
passed) with run 31's figures, setup +5.3 ps at SS and hold +2.7 ps at FF, since no lane stage
changed. The own checks passed at both levels: floorplan, routed layers, SLVT share (lane
23.35%, top 12.36% of 38,591 cells), the scan shift of the lane's two chains and the top's 16,
and the four-state reset simulation. Flat timing (scripts/flat_timing.sh) passed with the lane's
netlist and extraction in all eight places:

::

   Mode   Corner | Setup WNS         TNS   Fail |  Hold WNS         TNS   Fail | Port set. Port hold
   func   slow  |      12.8         0.0      0 |      23.9         0.0      0 |      12.8      69.1
   func   fast  |     168.7         0.0      0 |       3.0         0.0      0 |     290.3      14.8
   flat: PASS, top flat timing met setup and hold in every mode and corner, and the lanes' clock arrival is within bounds

The lanes' mean register arrivals were 32.7 ps apart at SS (25.2 ps at FF), and the worst lane
24.4 ps from the top's registers, both under 41.7 ps. ``make handoff`` passed (36 files).
doc/instance_slack.rst was written again from this flat run.

Release bars
~~~~~~~~~~~~

``make release`` (scripts/release_bars.sh) on the same build, after the recorded runs and with
run 32's record committed (``d8596d9``, whose build inputs equal ``d07065d``'s): the lane with
``-j 6`` in 922 s beside the top with ``-j 8`` in 2,731 s.

::

   SIGNOFF PASS isc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs' figures equal the recorded runs', so release 1.1 is ``d8596d9``.

Margins left
------------

``pin_rst_n`` ends 36.9 ps late at SS, 4.8 ps under sign-off's limit, and its clock path has
no buffer left that the stage may swap. The stage judges hold on the flow's own extraction:
its view ended at +3.3 ps, and sign-off read +3.0 ps.
