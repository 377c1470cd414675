Bench coverage and mutants
==========================

``signoff run --only coverage,mutants`` draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every bench run against each. The figures below
are from the top's run on commit ``d238f18`` and the lane's run on commit ``95f2a8d``
(the lane's RTL changed since only in post-processing's pipeline depth).

=====  ============  ============  ==========  ============
Level  Lines         Branches      Mutants     Control
=====  ============  ============  ==========  ============
lane   100%          100%          27 of 30    18 of 20
top    99.75%        99.32%        27 of 30    18 of 20
=====  ============  ============  ==========  ============

Survivors that got better tests
-------------------------------

* ``row_ingress.sv:90``, ``taken`` stuck at 1: the framing run now pauses after beat 0 of
  the line behind a short line, with the opposite of every sideband on the idle bus.
* ``result_register.sv:66``, a bit of the class-0 score stuck at 0: the thresholds run
  writes each class's threshold at or one above its score before the compare stage.
* ``decision.sv:191``, bit 5 of store slot 5's fire time stuck at 0: the backpressure run
  now gives the second eight cells of each wave the complement of the fire time seven
  decisions earlier, so every store slot sees both values of every bit.

Survivors that cannot be seen at the ports
------------------------------------------

* ``post_process.sv:108`` (``step`` loads 0 on ``tile_done``): pixel 0 of a tile is
  processed twice and the rest a cycle late. A repeated pixel 0 restarts the same pooling
  window or reloads the same score, and the drain wait absorbs the extra cycle.
* ``result_register.sv:26``, ``valid_before`` stuck at 1: ``res_valid`` lasts one cycle
  after the transfer instead of two. The result is already captured.
* ``result_register.sv:26``, ``ready_capture`` stuck at 1, and ``result_collect.sv:77``,
  ``capture_next[4]`` stuck at 0: both matter only when a lane offers a second result while
  its capture register is full, which the dispatcher never allows, because a lane gets a
  new cell only after its previous result has left that register.
* ``post_process.sv:180``, ``group == 0`` stuck at 1 in a bias select: at W = 6 a wrong
  bias word is loaded in the first bias cycle of group 2 and the right one overwrites it in
  the second, before any tap.

Not checked
-----------

Coverage and mutants run on the RTL only. The bench runs on the synthesized and final
netlists in sign-off's gate-level simulation check, which passed at both levels in run 25
(top: 18 of 18 items). The five survivors above are the same in run 25's sign-off runs.
