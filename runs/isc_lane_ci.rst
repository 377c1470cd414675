Lane CI checks
==============

``make ci-lane`` takes the lane through timing-driven global placement and the scan stitch,
then runs two checks on ``3_3_place_gp.odb``. ``flow/scripts/check_placed.tcl`` reads each
sign-off mode's constraints in a session of its own at SS, and
``scripts/check_lane_floorplan.tcl`` holds the database and ``flow/isc_lane/config.mk`` to
the floorplan and scan targets. Either fails the target.

=====================================  ==========================================
Check                                  Fails on
=====================================  ==========================================
Constraint names                       a warning that a name matches nothing
Endpoints and ports                    an unconstrained endpoint, a port without
                                       a delay, an unclocked register
SRAM placement                         not fixed, outside the core, off the
                                       manufacturing grid or the site and row
                                       grid, overlapping another SRAM
Supplies                               a supply pin of any instance off its net,
                                       a supply net that is not one grid
Floorplan and scan                     see ``scripts/check_lane_floorplan.tcl``
=====================================  ==========================================

From a clean build folder the whole target takes about 6 minutes on 8 threads, 21 s of it
in the checks.

Unconnected supplies
--------------------

The first run of the checks failed on supplies:

::

   FAIL supply pin input5648/VDD is unconnected
   FAIL supply pin input5648/VSS is unconnected
   FAIL supply net VDD: PSM-0069
   FAIL supply net VSS: PSM-0069
   Placed design checks: 4068 failures

The grid connects the supplies of the cells that exist when it is built. The port buffers and
repair buffers added later stayed off VDD and VSS. The stitch hook and the repair hook now
run ``global_connect`` after they add cells.

The grid check then still reported cells that global placement had not yet put on a row:

::

   [WARNING PSM-0039] Unconnected instance u_mac_array/g_pixel\[3\].g_channel\[2\].u_mac/_0868_/VDD at location (9.673um, 70.887um).

At this stage the grid is checked on its own (``check_power_grid -floorplanning``), and the
cells by their supply pins' nets.

=====================  ===========  ===========
Figure                 First run    After
=====================  ===========  ===========
Failures, ``func``     4,068        0
Failures, ``shift``    4,068        0
=====================  ===========  ===========

The first run was at ``OC_WIDTH`` 8. The current database has 64,240 supply pins, all on
their nets.

Failing inputs
--------------

Each check was shown to fail once:

* ``func.sdc`` with ``res_ready`` misspelt, in a scratch copy: the constraint warning (twice)
  and ``There is 1 input port missing set_input_delay. res_ready``, 3 failures.
* The placed database with ``crop_word[0]`` moved to the east edge, in a scratch copy:
  ``FAIL pin crop_word[0] is not on the north edge``.
* The routing settings in ``tests/cases/lane_routing_m7.mk``, which set ``MAX_ROUTING_LAYER``
  to M7: ``FAIL MAX_ROUTING_LAYER is M7, above M6``.

Only the last is kept, since the other two are a database and a copy of a committed file.
To repeat it, run the floorplan check with that file as ``CHECK_CONFIG``:

::

   CHECK_DB=build/isc_lane/results/asap7/isc_lane/base/3_place.odb \
   CHECK_CONFIG=tests/cases/lane_routing_m7.mk \
   openroad -exit -no_init -no_splash scripts/check_lane_floorplan.tcl

It must end with ``Lane floorplan check: FAIL (failures: 1)`` and exit status 1.
