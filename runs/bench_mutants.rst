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

Release 1.1
-----------

The 1.1 model, vector generator and testbench (``eco/release-1.1/bench.patch``) add the run
``classes`` and read ``CLASS_ENABLE`` after each reset in the run ``resets``. The run ``axi``
probes 0x080 for DECERR where it probed 0x018. In the decision file, bit 72 marks a decision
whose reason may be either 0 or 1, because a mask or threshold write may meet its compare stage,
and the testbench then accepts either and logs which value was used. The run ``thresholds`` gets
three more waves (below). The other six runs' vectors are those of release 1.0, byte for byte.

===================================================  ==========================================
Case (run ``classes`` unless named)                  Checked
===================================================  ==========================================
disabled argmax class, every threshold at -32768     reason 1, ``gate_sort`` 0; every class
                                                     disabled and enabled at least once
class 6 at 32767 with ``THRESH[6]`` = 0x7FFF         bit 6 clear gives reason 1, set gives 0
disabled classes that are not the argmax             no effect, reason 0
mask write swept over the compare stage (40 cells)   33 decisions take either value; the value
                                                     used changes between two adjacent offsets
writes with ``wstrb`` 0 and 0xE                      mask unchanged
writes to the 14 addresses one bit from 0x018        mask unchanged
core, AXI and both resets during 0x018 accesses      allowed values only
read of 0x018 after each reset (``resets``)          0xFF after a core reset alone and after
                                                     both; an AXI reset alone keeps the mask
cells after a core reset with the mask untouched     all sorted
===================================================  ==========================================

``signoff run signoff/isc_top.toml --only lock,design,bench,coverage,mutants -j 3`` on the 1.1
configuration (commit ``293d28f``): bench 14 of 14 items, lines 99.84%, branches 99.57%,
mutants 27 of 30 and 18 of 20. The survivors are the release 1.0 ones above. The lane's run
(``--only bench,coverage,mutants``) gives release 1.0's figures: 100%, 100%, 27 of 30 and 17 of
20.

Sign-off's default draw picked no mutant in the new logic. 19 mutants made by hand on copies of
the 1.1 RTL (the mask register and its reset value, the write enable, the read term, the response
decode, the compare term and the wiring in ``isc_top``) were run through the bench: 18 were
caught, each by ``classes``. The one left replaces ``perform`` by ``req`` in the write enable,
which only repeats the same write while the request is held, so no port sees it. Those mutants
and their scripts are not in the repository.

A second draw (``--only mutants --seed 2``) first caught 25 of 30 and 17 of 20, under the 85% bar
of the first figure. Two of its survivors got better tests in the run ``thresholds``, which has
three more waves: one with every score at -32768, where each lane must give the tie to class 0,
and two with the network's layer 3 written back at ``SHIFT3`` = 3, so that each lane meets a
threshold equal to its score in one wave and one above it in the other.

* ``lane_config.sv:47``, lane 4's ``shift3[0]`` stuck at 0: the score about doubles, and decision
  60 leaves with reason 0 where 1 is expected.
* ``post_process.sv:219``, bit 2 forced to 1 in lane 6's saturated class 4: the class reads
  -32764 in the floor wave and wins the bin (decision 46).

The draw then catches 27 of 30 and 17 of 20. The other survivors cannot be seen at the ports:

* ``result_register.sv:26``, ``valid_before`` stuck at 1, as above.
* ``result_collect.sv:63``, ``!res_valid[i]`` inverted in ``armed_next``: ``res_ready`` can rise
  one cycle early, two cycles after a transfer, when the lane's ``res_valid`` is already low.
* ``clock_gate.sv:14``, lane 0's post-processing gate always open: the effect of ``post_enable``
  held at 1, above.
* ``clock_gate.sv:14``, lane 5's drain gate without its reset term: the drain registers have no
  reset and are always loaded on a tile's last tap, a cycle before post-processing reads them.
* ``tile_fetch.sv:179``, lane 6's ``pixel_last`` without its reset: it can differ only in the
  second cycle of a reset, while its one reader, ``product_last``, is held in reset too.
* ``post_process.sv:93``, lane 7's ``tile_layer`` loaded on the inverted condition: the flag
  takes the next layer at the next pass's bias load instead of at the first tile's last tap, and
  no valid flag is raised in between.

A recording bench gave every top output port, cycle for cycle, the same values with each of
these six as without them, in all ten runs, on sign-off's own mutant netlist, while it did see
the two caught ones. Copies of each mutant made by hand showed the mutated signal changing and
every port unchanged, and a forced reset swept over 30 cycles of lane 6's last data line did
the same for ``pixel_last``. No bench run resets a lane in that cycle. The recording benches
and scripts are not in the repository.

With these tests the default draw still gives 27 of 30 and 18 of 20 and the coverage above, and
the lane's run gives release 1.0's figures. Gate-level simulation of 1.1 passed in the sign-off
runs of run 29 at both levels.

Configuration broadcast repair
------------------------------

The repair of the configuration bus under a core reset (runs/rtl_freeze.rst) adds the run
``cfgreset``: a ``WEIGHT_HI`` write whose first low sample of ``rst_n`` comes 0 to 5 cycles
after the write is taken, then one cell to each lane whose bin shows the bias word it holds. It
failed on the RTL before the repair (lanes 2, 3, 6 and 7 kept the old word after OKAY at 2
cycles, lanes 3 and 7 at 3 cycles) and passes after it, at ``OC_WIDTH`` 6, 8 and 10
(scripts/sim_cfg_reset.sh). ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on
the working tree of commit ``6802dbb`` (a copy outside the repository, so ``lock`` did not run):

=====  ============  ============  ==========  ============
Level  Lines         Branches      Mutants     Control
=====  ============  ============  ==========  ============
lane   100%          100%          26 of 30    17 of 20
top    99.84%        99.56%        27 of 30    18 of 20
=====  ============  ============  ==========  ============

The RTL change moved the lane's draw. Its survivors are those above but for ``post_process.sv:180``,
which this draw did not pick, and one new one:

* ``weight_fetch.sv:62``, bit 1 of ``bank_enable`` set in the reset branch: during a core reset
  bank 1 is read at address 0 every cycle, with its write enable low. Bank 1's read data is
  used only in layer 2 passes that hold a channel of 8 or more, and each such pass reads bank 1
  a cycle before it takes the data, so the word read during the reset is replaced before any
  use. This rests on reading the RTL. No recording bench or proof was run for it, and it has no
  better test.
