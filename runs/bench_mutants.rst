Bench coverage and mutants
==========================

``signoff run --only coverage,mutants`` draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every bench run against each. The lane is tested
through the top's bench. The figures below are from
``signoff run --only bench,coverage,mutants`` at both levels on commit ``62db015``, whose
RTL and bench are those of run 25.

=====  ============  ============  ==========  ============
Level  Lines         Branches      Mutants     Control
=====  ============  ============  ==========  ============
lane   100%          100%          27 of 30    17 of 20
top    99.76%        99.35%        27 of 30    18 of 20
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
* ``post_process.sv:76``, ``post_enable`` held at 1 (two mutants, on the first three and on
  the first five terms): post-processing is clocked in every cycle. Its registers without an
  enable then follow their inputs between tiles, but every value that reaches a feature
  write, a sum or a score is formed inside the tile's eight-cycle window, in which the gate
  is open anyway.
* ``layer_sequencer.sv:85``, bit 0 of a ``channel_last`` constant inverted: the mutated
  constant is the default arm's (Yosys's ``$pmux`` pin A), which becomes 5 instead of 0.
  That arm serves layer 3, whose tiles end on ``tap == 15`` without reading
  ``channel_last``, and the layer code 3, which is never reached.
* ``post_process.sv:122``, ``selected_valid`` without its reset: during a core reset it
  follows ``select_valid``, which is 0 from the second reset cycle on, because the first
  clears ``tile_done`` and ``active``. It would differ only after a core reset of one cycle,
  and the specification's minimum is 16 cycles.
* ``layer_sequencer.sv:107``, ``state == STATE_RUN`` stuck at 1 in ``issue``: ``phase`` is
  ``PHASE_TAPS`` only in ``STATE_RUN``, since reset, the start of a cell and the end of the
  last pass all set ``PHASE_BIAS``.
* ``post_process.sv:239``, channel 2's ``partial`` loaded in every clocked cycle: after an
  even tile the extra loads leave pixel 0 alone in the top row's maximum. The gate opens
  again at the odd tile's last tap, and that load recomputes pixel 1 from the held drain and
  restores the maximum before the odd tile reads it. An even tile starts each window afresh.

With each of the lane's six survivors in place, every bench run gave the same values as
without it, cycle for cycle, on all eight lanes' result and idle ports, the decision port
and the AXI responses. That comparison was made with a recording bench outside the
repository, which a caught mutant (number 12) did change. Scratch equivalence proofs of
``layer_sequencer`` (SymbiYosys, PDR engine, also not in the repository) closed the survivors
at lines 85 and 107 at every output of that module; those of post-processing did not finish
in 30 minutes and were stopped.

Not checked
-----------

Coverage and mutants run on the RTL only. The bench runs on the synthesized and final
netlists in sign-off's gate-level simulation check, which passed at both levels in run 25
(top: 18 of 18 items). The survivors above are the same at both levels as in run 25's
sign-off runs. Sign-off's own proof left the lane's six undecided, so their reasons rest on
the RTL's cycle behaviour and on the comparison above.
