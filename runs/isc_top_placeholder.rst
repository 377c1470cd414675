Top placement on a placeholder lane
===================================

The first placements of the top ran the project RTL against a placeholder
abstract of the lane, because the lane's own abstract did not exist yet. The
placeholder was 150.12 x 270 um with 313 pins on its north edge and M6 supply
straps, and its Liberty view gave 110 ps from clock to output and 35 ps of setup
at the slow corner. The outline rule then gave a die of 766.584 x 579.690 um.
Every figure here rests on that placeholder and is an estimate.

Scan paths in the functional mode
---------------------------------

The first run (global placement routability driven, no unit fences) ended with
the worst paths in the scan chains, which the stitch hook had built by location:

.. code-block:: text

   0* | ... | -400.201 | -17939.0 | -151896.2 | 1165 | scan_out[15]
   scan_out[15] (output)                                   391.3  738.3 -346.9 (VIOLATED)
   u_result_collect/capture_score[1020]$_DFFE_PP_/SI       777.9  916.4 -138.5 (VIOLATED)

The ASAP7 ``SDFH`` views hold one setup check on ``SI`` with no condition on
``SE``, so holding ``scan_en`` at 0 does not stop the timer. Chains of the top
run across the whole die, so a chain head or tail can sit several hundred um
from its ``scan_in`` or ``scan_out`` pin. Neither path is used in the functional
mode. The functional constraints were changed to cut the paths to ``SI`` pins
and to ``scan_out``, with the reason written beside them, and the shift mode
times them at 5 ns. The cut was later narrowed to the scan ports (see Top
placement with the lane abstract).

=================================  ====================  =============
Same database, slow corner         before                after
=================================  ====================  =============
Worst setup slack                  -346.9 ps             -107.0 ps
Worst endpoint                     ``scan_out[15]``      ``u_control_regs/thresh[101]/D``
TNS                                -34.1 ns              -31.3 ns
Failing endpoints                  900                   870
=================================  ====================  =============

Unit fences and global placement
--------------------------------

The placement picture showed the row ingress split between the north edge and
the spine, and the AXI slave and register file strung along the control column.
The units were therefore fenced, the ingress into the north part of the column
and the AXI block into its south part west of the keep-out. Three attempts
failed before the fences worked:

* Exclusive regions: the detailed placer could not legalize 506 cells of
  ``u_crop_broadcast`` that global placement had left inside a fence
  (``DPL-0036``).
* Inclusive regions with routability-driven placement: ``GPL-0307 RePlAce
  divergence detected``.
* Inclusive regions without routability: the detailed placer could not
  legalize 602 port and repair buffers under the ``row_`` and ``s_axi_`` pins,
  inside the fences.

The fences now steer global placement only, and the hook that follows global
placement removes them before repair and legalization. Routability-driven
placement is off for the top: with about 3% of its core area used it never met
its target (``GPL-0089 ... could not reach target``) and took 800 s. One run
without fences then left an ingress flop 26 um inside lane 5, beyond the
legalizer's reach of 27 um in rows, so the maximum displacement was raised to
1000 sites and 200 rows.

==========================  ========================  ================================
Run                         no fences, routability    fences released, no routability
==========================  ========================  ================================
Global placement            800 s                     198 s
Worst setup slack           -107.0 ps                 -122.9 ps
TNS                         -31.3 ns                  -65.4 ns
Failing endpoints           870                       1104
==========================  ========================  ================================

Timing did not improve with the fences on the placeholder, whose tall lanes
put the column's two parts 270 um apart. The fences were kept, since they place
the units where the floorplan puts them and the real lane is under 105 um tall.
Routing congestion was not checked in these runs.
