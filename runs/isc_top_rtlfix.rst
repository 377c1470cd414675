Top spine paths cut in the RTL
==============================

With the lane abstract of run 10 the placed top missed setup at SS by 12.7 ps on 32
endpoints (runs/isc_top_place.rst). Every failing path was a single-cycle path in the
RTL that crossed the spine:

::

   u_dispatcher      3 endpoints, worst -12.7 ps  u_decision/compare_valid -> u_dispatcher/entry_valid[4]/D
   u_result_collect 25 endpoints, worst -12.7 ps  u_dispatcher/entry_seq[21] -> u_result_collect/sel_score[15]/D
   u_row_ingress     4 endpoints, worst  -2.2 ps  row_valid -> u_row_ingress/beat_data[6]/D

Fix
---

* The queue's ``room`` is built from two registered occupancy flags and the live select
  valid. It is exact, so the queue still fills to 8 decisions.
* Each lane's ``due`` bit is a register computed a cycle ahead, and the far lanes'
  repeaters load their scores already masked, so the select is an OR for far lanes and an
  AND-OR for near ones.
* The row inputs load every cycle without an enable, and a held copy is selected a cycle
  later by the registered taken flag. ``row_valid`` now reaches two flops instead of about
  230, and ``row_ready`` is unchanged at the port.
* Every decision is written into the queue's store and skipped on the read side when it
  goes straight to the head, so ``gate_ready`` reaches only the output register, the read
  slot and the count.

A first try kept a mux and an AND in front of the 128-bit mask and gave -33.9 ps (run 11
of the table), because the due bit still travelled about 480 um to lane 3's data and
back. Masking at the far repeaters fixed it.

The nine bench runs pass from plain starts and from random starts (seeds 3 and 11), with
the same latency (27,811 cycles) and interval (5,595 cycles) as before. A trace of every
accepted row beat and every gate transfer against the previous RTL matched cycle for
cycle. Mutants: 26 of 30 (exactly at the bar) and 18 of 20. The survivor that sits on the
bar, ``decision.sv:191`` (``store_time[165]`` stuck at 0), is a data bit of store slot 5
that the bench never reads as 1. It needs a better test.

====================================  ============  ============
Placed top, SS, ``func``              Run 10        Run 12
====================================  ============  ============
Setup WNS                             -12.7 ps      +7.8 ps
Setup TNS                             -144.7 ps     0
Failing endpoints                     32            0
Hold WNS (ideal clocks)               +25.4 ps      +12.2 ps
Flops                                 5,223         5,456
Placed cells                          26,976        26,322
SLVT share                            12.1%         10.9%
====================================  ============  ============

The new worst paths are the near lane 2 mask (``due[2]`` to ``sel_score[125]``, +7.8 ps,
about 315 ps of buffered wire) and the unchanged argmax stage that crosses from the hub to
the decision registers near the queue (+7.9 ps). The margin is thin for the clock tree.
The worst hold path is now ``row_data`` into the input registers on the pins. Shift mode
and the fast corner were not checked in this run.
