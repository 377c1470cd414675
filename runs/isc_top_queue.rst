Gate queue beside the gate pins
===============================

The first placement against the lane's own abstract (231.66 x 101.79 um, from
the lane's placed database) gave a die of 1133.514 x 243.270 um, so the spine
midpoint lies 567 um from the ``gate_`` pins on the east edge. Timing at the
slow corner with the functional constraints was far from the target:

.. code-block:: text

   setup WNS -234.1 ps, TNS -104222.9 ps, 712 endpoints failing; hold WNS 32.5 ps
   u_decision        435 endpoints, worst -234.1 ps  gate_ready -> u_decision/store_time[196]/D
   u_result_collect  123 endpoints, worst -109.9 ps  next_due[0] -> sel_score[24]/D
   gate_ outputs      55 endpoints, worst  -70.9 ps  u_decision/gate_time[12] -> gate_time[12]

Cause
-----

``gate_ready`` arrives 330 ps into the cycle and, through ``leave``,
``head_free``, ``head_direct`` and ``store_write``, enables every register of
the decision queue in the same cycle. Timing-driven placement put the queue at
x = 546 um, near the rest of the decision unit at the hub, so the input crossed
590 um of spine (47, 182 and 76 ps of buffered wire) before any logic.

Fix
---

The queue registers (``u_decision/store_*`` and the output register
``u_decision/gate_*``) are fenced during global placement into the east end of
the spine, within 160 um of the ``gate_`` pins. The compare and argmax stages
stay at the hub, so the wide score bus is not stretched. Three other changes were
tried and dropped:

* Signal wire parasitics of M4 and M5 in place of the platform's average,
  since the spine wires run on M4 and M6. It did not move the worst paths.
* A fence at the hub for the far-lane repeaters and the select, with or without
  the dispatcher. The repeaters' valid depends on ``release_entry`` from the
  select and on the capture register beside the far lane, so pulling them to the
  hub lengthened those paths instead.
* A fence at the hub for the compare and decide registers of the decision unit,
  on the later abstract of 93.69 um height. Repair started at -806 ps and the
  run was stopped.

================================  ==========  ==========  ==========  ==========
Run on the same floorplan         WNS (ps)    TNS (ns)    Failing     Adopted
================================  ==========  ==========  ==========  ==========
no queue fence                    -234.1      -104.2      712         
M4 and M5 wire parasitics         -218.4      -109.0      777         no
queue fence                       -68.8       -10.3       415         yes
queue and hub fence, dispatcher   -121.2      -32.6       720         no
queue and hub fence, select only  -296.6      -18.9       484         no
================================  ==========  ==========  ==========  ==========

The runs in the table used the lane abstract of 101.79 um height and placement
parasitics. Routing was not run, so congestion in the spine was not checked.
