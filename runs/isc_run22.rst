Lane run 22: the rebudgeted port set (top run 22 in progress)
==============================================================

Lane run 22 is built from synthesis with the port budgets rebudgeted once from run 21's flat
timing (commit ``e77463d``) and the flow of commit ``a79ad8a`` (ECO hold margin 20 ps). Top run 22
was started on its views with the flow of the same commit (far leaves behind ``max_length``
buffers, late port registers moved to their leaf's input net, ECO slew margin 25%); its routing
had not finished when this record was written, so it has no figures here.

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
