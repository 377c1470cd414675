Early sign-off of the placed lane
=================================

``signoff run signoff/isc_lane.toml --early`` on the placed lane
(``build/isc_lane/results/asap7/isc_lane/base/3_place.odb``) judges the lane's constraints
and taps in both modes. It passes everything but the ``sdc`` check, whose remaining failures
are entries that the sign-off configuration does not have yet.

Runs
----

The first early run could not start:

::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: design: there is no file designs/isc_lane.json

With a design file in place, ``sdc`` asked for a driver on every input:

::

   fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 160 more: no set_driving_cell for both edges, min and max

``func.sdc`` and ``shift.sdc`` now drive every input, the clock too, from a
``BUFx4_ASAP7_75t_R``, the top's spine buffer. The flow constraints stay without a driver,
since the lane's timing views are written from them. The current run on the committed
configuration gives:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  constrained  19 of 19 items passed, 39 s
   FAIL  sdc          14 of 20 items passed, 39 s
           fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 160 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail load/func: lane_idle, res_event[0], res_event[10] and 145 more: no [[timing.port]] gives load_ff (the SDC has 2)
           fail input_delay/shift: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 160 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.75] ns as written at SS)
           fail output_delay/shift: lane_idle, res_event[0], res_event[10] and 145 more: no [[timing.port]] gives output_ns (the SDC has [0, 2.75] ns as written at SS)
           fail driver/shift: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 161 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail load/shift: lane_idle, res_event[0], res_event[10] and 145 more: no [[timing.port]] gives load_ff (the SDC has 2)
   SIGNOFF FAIL isc_lane (not signed off): 4 passed; failed: sdc; not run: ...

What the configuration needs
----------------------------

The six failures close when the configuration's port entry for ``func`` names the driver and
the load that the constraints use, and a second entry gives ``shift`` its budgets:

::

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_pct = [0.0, 55.0]
   output_pct = [0.0, 55.0]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 2

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_pct = [0.0, 55.0]
   output_pct = [0.0, 55.0]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 2

A copy of the configuration with exactly these entries, run on the same database, gives:

::

   PASS  sdc          20 of 20 items passed, 37 s
   figures: timed_endpoints=16544 exceptions=3 excepted_endpoints=0
   SIGNOFF PARTIAL isc_lane (not signed off): 5 passed; not run: ...

============  ===================  ===================
Check         Committed settings   With the entries
============  ===================  ===================
lock          pass                 pass
placement     pass                 pass
exceptions    3 of 3               3 of 3
constrained   19 of 19             19 of 19
sdc           14 of 20             20 of 20
Verdict       SIGNOFF FAIL         SIGNOFF PARTIAL
============  ===================  ===================

The early run times no path, so the placement slack is in the placement record. It takes
about 40 s.
