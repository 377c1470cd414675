Lane run 23 and top run 23: closing on the rebudgeted set
=========================================================

Lane run 23 is lane run 22 from its routed database on, with the ECO of commit ``2ea2cb7``
(setup margin 20 ps, ``scan_out`` timed at the shift hold budget of -87 ps) and the
threshold-voltage round of commit ``d852ded``. Its views carry the input transition limit of
commit ``4568d7f``. Top run 23 is built from synthesis on those views.

Lane run 23
-----------

Whole sign-off run, recorded with ``--record`` (commit ``7d25863``):

::

   SIGNOFF PASS isc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
Lane, sign-off                 Run 22           Run 23
=============================  ===============  ===============
func setup, SS                 -12.0 ps         +16.0 ps
func hold, FF                  +3.6 ps          +2.3 ps
shift setup, SS                +686.3 ps        +682.2 ps
shift hold, FF                 -13.8 ps         +2.3 ps
Port register skew             28.4 ps          24.3 ps
Clock skew, slew               n/a              37.9 ps, 34.0 ps
IR drop                        0.27%            0.27%
Power (TT)                     20.1 mW          20.07 mW
Placed cells                   35,195           35,283
Cell area                      4,364.8 um2      4,371.3 um2
Utilization                    56.1%            56.1%
=============================  ===============  ===============

Setup lost in the reroute
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repaired setup to +20.0 ps in its own view (its setup margin) and hold to +0.7 ps on
``res_score`` outputs, where it stopped (RSZ-0064). After it had routed every net again, the
flow's own report (``func.sdc``, one corner at a time, the extraction of the final database) read:

::

   Timing at slow with func.sdc: setup WNS -8.5 ps, TNS -54.1 ps, 22 endpoints failing; hold WNS 33.0 ps
   Timing at fast with func.sdc: setup WNS 97.3 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -0.8 ps

The misses were the output ``res_score[119]`` (-8.5 ps) and ``cfg_data[22]`` into
``u_lane_config/weight_data[22]`` (-5.5 ps), whose paths carry two and six hold buffers, and hold
on ``res_score`` outputs at FF. Two causes, read from the paths and a probe:

* The ECO times nets that it changes on placement estimates; every other net keeps its
  extracted parasitics until the reroute.
* The ECO session loads both corners, and ``at_mean_arrival`` then picks one reference register
  for both. On the rerouted database that session read setup -1.5 ps where the session of one
  corner read -8.5 ps.

The fix is a round after the reroute (``flow/scripts/eco_vt.tcl``, commit ``d852ded``). It
extracts the rerouted database and swaps cells between flavours of the same footprint (R, L,
SL), which needs no new routing. Cells on paths within 30 ps of the setup limit go faster and
cells on paths within 4 ps of the hold limit go slower. A swap stays only if its path gains and
the other check keeps its floor. The margins allow for the two-corner session's offsets. On this
lane it made 943 swaps to a faster flavour and 406 to a slower one, and the flow's report then
read:

::

   Timing at slow with func.sdc: setup WNS 8.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 33.0 ps
   Timing at fast with func.sdc: setup WNS 103.7 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 0.9 ps

Sign-off, on its own extraction, read +16.0 ps and +2.3 ps. After the round 8,291 of the lane's
35,279 cells are SLVT (23.5%, in the round's own count); the round stops at 30%.

The round was first run by hand on the routed database of the ECO stage, and its stamp was set
by hand after it. The ECO stage had written its database and then stopped with a Tcl error,
because its script file was edited while the stage ran. A clean build runs the whole stage.

Lane input transition limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat run 22 read ``crop_word[11]`` of lanes 3 and 7 at 931 ps of slew, behind a long top wire
with no buffer, and -59.2 ps of setup, where the top's sign-off read +101.4 ps on the same pins.
The lane's Liberty views give each input's setup and hold as scalars, taken at an ideal slew.
From commit ``4568d7f`` the abstract stage gives every data input of each view a transition
limit of 80 ps (``flow/scripts/lib_input_limit.py``), so that the top's repair buffers such wires
and its electrical check judges them. The kit's SS table gives a BUFx2 (RVT, 2.88 fF) 52.3 ps
behind an 80 ps input and 31.6 ps behind 10 ps, so the views' error stays about at the lane
ECO's 20 ps setup margin.
