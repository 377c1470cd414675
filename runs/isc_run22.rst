Lane run 22 and top run 22: the rebudgeted port set
===================================================

Lane run 22 is built from synthesis with the port budgets rebudgeted once from run 21's flat
timing (commit ``e77463d``) and the flow of commit ``a79ad8a`` (ECO hold margin 20 ps). Top run 22
was built on its views with the flow of the same commit (far leaves behind ``max_length``
buffers, late port registers moved to their leaf's input net, ECO slew margin 25%) and the ECO
of commit ``9348217`` (setup margin 20 ps). Top run 22 had only the timing checks of sign-off
(``--only slack,clocks,electrical``) and flat timing on the flow's extracted parasitics of the
top, for lack of time; no whole sign-off run.

Whole sign-off run on lane run 22: SIGNOFF OPEN, 27 passed; open ``slack`` only:

::

   fail setup/func/SS: -0.012047 ns (at least 0), cfg_data[22] to u_lane_config/weight_data[22]$_DFF_P_/D; 26 of 7051 endpoints miss, by 0.1739 ns in all
   fail output_setup/func/SS: -0.002653 ns (at least 0), u_result_register/res_score[119]$_SDFFE_PP0P_/QN to res_score[119]; 1 of 148 endpoints miss
   fail output_hold/shift/FF: -0.013797 ns (at least 0), u_result_register/res_score[124]$_SDFFE_PP0P_/QN to scan_out[1]; 1 of 148 endpoints miss

Every other check passes with the new set, ``sdc`` included (each interface held at its own
budget). The ECO had found no setup violation (+6.8 ps in its view before it routed every net
again), and the flow SDC does not carry the shift mode's ``-min`` of -87 ps on ``scan_out``. From
commit ``2ea2cb7`` the lane ECO keeps a setup margin of 20 ps and times ``scan_out`` with the shift
hold budget; a trial ECO on lane run 22's routed database with both repaired setup to +20.0 ps
and hold to +0.7 ps in its own view (no sign-off run of that trial).

=============================  ===============  ===============
Lane, sign-off                 Run 21           Run 22
=============================  ===============  ===============
Port budgets                   55% each way     rebudgeted set
func setup, SS                 +29.3 ps         -12.0 ps (26 endpoints, configuration bus)
func hold, FF                  -1.2 ps          +3.6 ps
shift setup, SS                +1,599.0 ps      +686.3 ps (``scan_en`` at 3,667 ps)
shift hold, FF                 -1.2 ps          -13.8 ps (``scan_out[1]``)
Port register skew             26.0 ps          28.4 ps
IR drop                        0.21%            0.27%
Power (TT)                     19.9 mW          20.1 mW
Placed cells                   32,904           35,195 (hold buffers for the new ``-min`` budgets)
Cell area                      4,198.0 um2      4,364.8 um2
Utilization                    55.3%            56.1%
=============================  ===============  ===============

A clean-clone run of ``.ci/run`` with an empty HOME on commit ``a79ad8a`` passed 7 of 7 in about
17 minutes.

Top run 22, timing checks
-------------------------

The ECO's trim brought the lanes to 738.3 to 776.4 ps at SS against the top's 752.6 ps (lanes 0
and 4 +1 buffer, lanes 2 and 6 -1). It also moved 80 row ingress port registers, 30.3 to 35.1 ps
after the mean, from their leaves onto the leaves' input net, which made things worse:

::

   FAIL  electrical   13 of 14 items passed, 77 s
           fail pending/*: nothing fails under the pending row isc_top:electrical: remove the row
   OPEN  slack        26 of 30 items passed, 77 s
           fail hold/func/FF: -0.038079 ns (at least 0), row_data[1] to u_row_ingress/input_data[1]$_DFF_P_/D; 132 of 13235 endpoints miss
   OPEN  clocks       11 of 16 items passed, 246 s
           fail port_skew/func/SS/clk: 0.064056 ns (at most 0.041667), u_row_ingress/input_data[36]$_DFF_P_/CLK at 0.8199, mean 0.7558; 33 of 257 port registers over
           fail slew/func/TT: 132.08 ps (at most 60), u_row_ingress/input_data[24]$_DFF_P_/CLK; 80 of 5970 pins over

Setup is met at every corner (+14.3 ps at SS; run 21 -29.8 ps), with the ECO's 20 ps setup
margin, and no pin is over the slew limit (run 21: 9), with its 25% slew margin, so the
``isc_top:electrical`` row is gone. The move of late port registers is taken out of the ECO; the
top's row ingress registers stay on their leaves, within the 41.7 ps window before the ECO.

Flat timing (``scripts/flat_timing.sh``, lane run 22's sign-off layout, top run 22's flow SPEF):

::

   Mode   Corner |      top  u_lane0  u_lane1  u_lane2  u_lane3  u_lane4  u_lane5  u_lane6  u_lane7 |  Spread   Offset (worst lane)
   func   slow  |    755.8    730.4    746.0    735.3    723.1    730.2    746.4    735.5    722.1 |    24.3    -33.7 u_lane7
   func   fast  |    494.2    487.5    491.4    472.8    481.4    487.4    491.7    472.9    480.6 |    18.9    -21.4 u_lane2
   flat: FAIL, top flat timing violated: func_slow setup WNS -59.2 ps (8 endpoints); func_fast hold WNS -38.1 ps (132 endpoints); shift_fast hold WNS -38.1 ps (132 endpoints);

The lanes' clocks stay within the window. Flat setup misses on ``crop_word[11]`` into lanes 3
and 7 (-59.2 and -55.2 ps) and on the configuration bus into lanes 4 and 0 (-22.5 and -19.6 ps),
8 endpoints in all: run 22's top takes longer on those wires than run 21's, from which the budgets
were set, and the lane's own configuration paths miss by 12.0 ps. These are fixed in the layout,
not by another rebudget. The hold misses are the top's own ``row_data`` inputs.
