==================================
r25: hang-up cases of release 1.2
==================================

Release 1.2 adds bench cases for review rows B4 (a half-bit move cut short)
and B5 (no status of a false lock left at the end of the tests). They are in
``eco/30_bench_hangup.patch``, which changes only the bench, and they run
inside the acquire test, so the bench keeps its twelve runs.

The cases
=========

Both cases hold the ADC at a level, so that every decision is the same and
the Mueller-Muller error is zero. A held L2 level with unit taps makes every
judged block a hang-up block. The half-move reads use the plan threshold 4,
blocks of 8 samples, 15 blocks from bit sample 64 and inner limit 0, which
gives eight moves a read with the last block judged. The proportional and
integral shifts are 31, so the loop adds no kick (one step LSB at most, on a
negative error) and the frequency word stays at 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Row
     - Case
   * - B4
     - Ten reads in each of zone 0 (step 0x7C4598, half step 0.9709 samples)
       and zone 15 (0x435E51, 0.5263 samples). A probe forces the NCO's
       phase register to 48 phases from -1 + 1/128 in steps of 1/16, which
       covers the hold window [-1, 2), and measures each move at lane 0's
       select and fraction. A move passes when it is half the nominal step,
       forward or backward, within 1/64 sample. The bench checks eight moves
       and FALSE_LOCK set after every read.
   * - B5
     - FALSE_LOCK set after held L2 reads (one, three and 15 blocks), clear
       after held L3 and L4 reads, and clear after a read whose first block
       moves and whose last judged block sees L3. It stays set through a
       capture soft reset, and is cleared by a datapath soft reset, by a read
       whose tests start after its end, and by the pad reset.

The probe, ``tb/rdc_tb_half_moves.sv``, is a second top of the simulation
and not a file of the sign-off bench, because the sign-off bench may not
reach inside the design and its netlist runs have no NCO to reach. ``make
eco-half-moves`` runs the acquire test with it, and ``make eco-bench`` runs
the sign-off bench without it. Without the probe the phase runs free, and
the bench still counts the moves and checks FALSE_LOCK. The phases sit half a
lane LSB above a multiple of 1/64, so that a kick of one step LSB can't show
as a move.

Release 1.1
===========

Patches 00 and 30 only, on release 1.1's RTL. ``make eco-src`` remakes the
copy only when a patch or a copied file is newer than the copy, not when the
list of patches changes, so the copy is removed first::

  rm -rf build/holmium_rdc_eco/src
  make eco-half-moves ECO_PATCHES="eco/00_cases_path.patch eco/30_bench_hangup.patch"
  make eco-bench ECO_PATCHES="eco/00_cases_path.patch eco/30_bench_hangup.patch"

The probe found every move that reaches 2.0 samples held at the top of the
window (1.984 samples at lane 0's resolution), 15 of 48 phases in zone 0 and
8 of 48 in zone 15. The kick clamp did not bite, because half the step is
under one sample in both zones. Every other phase, those in [-1, 0) among
them, moved forward by half the step::

  HALF MOVES zone 0: 33 of 48 phases moved by half a bit, 15 cut short (worst 0.9240 samples at phase 1.9453), 0 without a move, 0 not reached
  HALF MOVES zone 15: 40 of 48 phases moved by half a bit, 8 cut short (worst 0.4794 samples at phase 1.9453), 0 without a move, 0 not reached
  HALF MOVES FAIL: 2 zone sweeps of 2, 23 failures

.. list-table:: Moves cut short on release 1.1, in samples (shortfall against half the step)
   :header-rows: 1

   * - Phase
     - Zone 0
     - Zone 15
   * - 1.0703
     - 0.9219 (-0.0490)
     - half
   * - 1.1328
     - 0.8594 (-0.1115)
     - half
   * - 1.1953
     - 0.7969 (-0.1740)
     - half
   * - 1.2578
     - 0.7344 (-0.2365)
     - half
   * - 1.3203
     - 0.6719 (-0.2990)
     - half
   * - 1.3828
     - 0.6094 (-0.3615)
     - half
   * - 1.4453
     - 0.5469 (-0.4240)
     - half
   * - 1.5078
     - 0.4844 (-0.4865)
     - 0.4844 (-0.0419)
   * - 1.5703
     - 0.4219 (-0.5490)
     - 0.4219 (-0.1044)
   * - 1.6328
     - 0.3594 (-0.6115)
     - 0.3594 (-0.1669)
   * - 1.6953
     - 0.2969 (-0.6740)
     - 0.2969 (-0.2294)
   * - 1.7578
     - 0.2344 (-0.7365)
     - 0.2344 (-0.2919)
   * - 1.8203
     - 0.1719 (-0.7990)
     - 0.1719 (-0.3544)
   * - 1.8828
     - 0.1094 (-0.8615)
     - 0.1094 (-0.4169)
   * - 1.9453
     - 0.0469 (-0.9240)
     - 0.0469 (-0.4794)

A move is cut short from phase 2 - 0.9709 = 1.029 in zone 0 and from
1.474 in zone 15, as review row B4 expects. On release 1.1 HANGUP has no bit
4, so every FALSE_LOCK check that expects it set fails, 26 in all, and the
sign-off bench fails the acquire run alone::

  FAIL  bench        16 of 17 items passed, 135 s
          fail run/test=acquire: BENCH FAIL: 26 errors in test acquire
  1136858000 ERROR zone 0 held at L2, read 0: 8 half-bit moves, false lock 0, expected 8 and 1
  1461780000 ERROR false lock after a capture soft reset: register 0x0c reads 0x0001, expected 0x0011 (mask 0xffff)

Every held read moved as many times as expected, and the other eleven runs
passed. The checks that expect FALSE_LOCK clear pass on 1.1 by default,
so only the mutants below show them failing.

The probe lines above come from the committed probe. The first run, with a
probe that neither carried a kick landing in a cycle without an input pair
nor failed a phase without a move, gave the same 23 moves cut short.

Release 1.2
===========

Patches 00, 10, 20 and 30, with the two RTL patches as written for review
rows B4 and B5 (they are not part of this record's commit)::

  rm -rf build/holmium_rdc_eco/src
  make eco-half-moves
  make eco-bench
  make eco-mutants

Every forced move was half the step. A move goes forward up to phase 1.0078
in zone 0 and 1.4453 in zone 15, and backward from 1.0703 and 1.5078::

  HALF MOVES zone 0: 48 of 48 phases moved by half a bit, 0 cut short, 0 without a move, 0 not reached
  HALF MOVES zone 15: 48 of 48 phases moved by half a bit, 0 cut short, 0 without a move, 0 not reached
  1165136000 half moves: zone 0 phase 1.0078: moved 0.9688, forward
  1165294000 half moves: zone 0 phase 1.0703: moved -0.9688, backward

Lane 0 reads 1/64 sample, so a move of 0.9709 reads 0.9688 and one of 0.5263
reads 0.5312. The sign-off bench passed every run in Verilator, and all
twelve runs together took 3.8 s there::

  PASS  bench        17 of 17 items passed, 142 s

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Zone 0 moves within 1/64 of half a bit
     - 33 of 48
     - 48 of 48
   * - Zone 15 moves within 1/64 of half a bit
     - 40 of 48
     - 48 of 48
   * - FALSE_LOCK checks of the acquire run
     - 26 fail
     - pass
   * - Sign-off bench runs
     - 11 of 12 (acquire fails)
     - 12 of 12
   * - Random start states, ``make eco-start-states``
     - not run
     - 200 of 200 clean
   * - Read start delays, ``make eco-read-phases``
     - not run
     - 360 of 360 clean

Mutants
=======

``make eco-mutants`` applies each one-line patch of ``eco/mutants/`` to a
copy of the patched sources and runs the bench with the probe, the acquire
run first, until a run fails. The copy without a mutant must pass all twelve
runs first. Every mutant was caught by the acquire run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure
   * - 01_backward_inverted
     - backward on ``half_kick & ~over_forward``
     - zone 0 phase -0.9922: no move within 16 cycles of the request
   * - 02_backward_never
     - the half step always forward
     - zone 0 phase 1.0703: moved 0.9219, -0.0490 from half a bit
   * - 03_backward_always
     - the half step always backward
     - zone 0 phase -0.9922: no move within 16 cycles of the request
   * - 04_half_size_doubled
     - the half size shifted up one bit
     - zone 0 phase -0.9922: moved 1.9375
   * - 05_backward_sign
     - the backward kick adds the half step
     - zone 0 phase 1.0703: moved 0.9219
   * - 06_false_lock_skip_inverted
     - FALSE_LOCK taken at skipped blocks
     - false lock 0 after one judged block of L2
   * - 07_false_lock_stuck_set
     - FALSE_LOCK set at every judged block
     - false lock 1 after three blocks of L3
   * - 08_false_lock_no_reset
     - no pad reset of FALSE_LOCK
     - HANGUP reads 0x0010 after the pad reset
   * - 09_false_lock_no_restart
     - no restart of FALSE_LOCK
     - HANGUP reads 0x0010 after a datapath soft reset
   * - 10_false_lock_unread
     - HANGUP bit 4 reads 0
     - false lock 0 after three blocks of L2

::

  eco bench: 10 of 10 mutants caught, 0 survived, 0 not run
  eco bench: PASS

``make eco-mutants-fails`` runs the same target on a patch that changes one
comment in the hang-up detector. All twelve runs passed on it and the target
failed, as it must::

  eco bench: mutant comment: survived
  eco bench: 0 of 1 mutants caught, 1 survived, 0 not run
  eco bench: the mutant check failed as expected

The target also failed when the copy held release 1.1's RTL, because the
copy without a mutant must pass (``eco bench: FAIL: the copy fails or does
not run test=acquire``). It failed once more when patch 10's comments were
reworded, because the context of mutant 04 no longer matched (``9 of 10
mutants caught, 0 survived, 1 not run``). Mutants 04 and 05 were made again
for the reworded patch, whose RTL is unchanged, and ``make eco-mutants``,
``make eco-half-moves`` and ``make eco-bench`` were run again on it with the
results above. The probe's forced value then became a module variable, and
``make eco-half-moves`` (on both copies), ``make eco-mutants`` and ``make
eco-mutants-fails`` gave the same results with it.

Start states and read start delays
==================================

``tests/start_states.mk`` and ``tests/read_phases.mk`` took their file
lists from ``design.json``. They now take the design description from
``START_DESIGN_JSON`` and ``READ_PHASE_DESIGN_JSON``, which default to it,
and ``make -n`` prints the same commands as before for
``check-start-states``, ``check-read-phases`` and their three bad-input
targets. ``make eco-start-states`` and ``make eco-read-phases`` pass
``eco/design.json`` and folders under ``build/holmium_rdc_eco``. Both ran two
runs at a time (``START_JOBS=2``, ``READ_PHASE_JOBS=2``)::

  start states: 200 starts in 273 s: 200 clean, 0 slipped, 0 with bit errors but no slip, 0 failed otherwise, 0 not run or unread
  read phases: 360 runs in 285 s
  workload     120   120     0        0  none
  acquire      120   120     0        0  none
  longread     120   120     0        0  none

These two runs used patch 10 before its comments were reworded, and they
don't include the probe, so the later changes leave them as they were. The
acquire runs of the sweep include the new cases, which passed at every
delay. The long read's record tests 8 blocks from bit sample 458, so every
start also runs the detector and the FALSE_LOCK update, but the long read
does not read HANGUP.

Not checked
===========

* The probe forces the phase register, so it checks the move at 48 phases of
  each zone and not along the loop's own trajectory, and only in zones 0 and
  15. It runs in the project's simulator through ``make eco-half-moves``. A
  build of it with Verilator, bound into the bench, gave the same results on
  release 1.1 and on the full patch set, but the sign-off never runs it.
* The bad inputs of the start-state and read-phase checks were not run on
  the changed copy.
* Coverage, the sign-off's mutants, gate-level runs and equivalence of the
  changed design were not run here.

Survivor 10 of the sign-off's mutant check
==========================================

``make eco-function`` left one survivor in the logic that patch 10 adds::

  survivor 10 (all): build/holmium_rdc_eco/src/rtl/rdc_loop_filter.sv:101: bit 21 of 'KICK_LOW - half_size' stuck at 1 in 'end else if (proportional < KICK_LOW) begin', in the logic of u_core.u_timing.u_loop_filter.kick_backward (Yosys's $mux, pin B, bit 21 of 25)

No port can show it, because the NCO takes ``kick_backward`` only when the
forward kicked position reaches 2.0 samples, and with the proportional part
clamped low the forward kick is -1 plus half a step, at most 0, while the
phase register (24 bits, 22 fraction bits) stays below 2.0. This holds for
every nominal step in the range of record word 20 (up to 0x800000). A step
above 2.0 would give a forward kick above 0 and would let the backward kick
through.

The survivor is therefore caught at the unit, as release 1.0's survivors 3
and 18 are. ``eco/unit/loop_filter_tb.sv`` runs the patched copy's
``rdc_loop_filter.sv`` alone in the project's simulator, with
``kp_shift`` 2 and errors of -20000 and 20000 (kick clamped to -1 and
1 - 2\ :sup:`-22` samples) and of -300 and 300 (-0.0732 and 0.0732 samples),
each with a half step pending, in zones 0 and 15. The expected values come
from the specification's Timing recovery section: the clamped kick plus half
the nominal step in ``kick``, the clamped kick less half the nominal step in
``kick_backward``, and ``half_kick`` and ``kick_valid`` set for that update
alone. The update after a move is checked without the half step.

::

  make eco-mutant-survivors
  loop_filter_tb: 12 updates checked
  eco survivors: the loop filter bench passed on the patched copy

  make eco-mutant-survivors-fails
  substitute: build/holmium_rdc_eco/survivors/kick-backward-low/rtl/rdc_loop_filter.sv:103: '25'(KICK_LOW - half_size)' replaced by '25'(KICK_LOW - half_size) | 25'h200000'
  loop_filter_tb: zone 0, clamped low: kick_backward -6169292 (-1.4709 samples), expected -8266444 (-1.9709 samples)
  loop_filter_tb: zone 15, clamped low: kick_backward -4304680 (-1.0263 samples), expected -6401832 (-1.5263 samples)
  eco survivors: survivor 10 caught by the loop filter bench

Bit 21 of -1 - h is 0 for every half step h above 0.5 sample, and the
zones' half steps lie between 0.5263 and 0.9709 samples, so the mutation
moves the backward kick by 0.5 sample in every zone. Only a nominal step of
exactly 1.0 would hide it from the bench.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Survivor 10
     - survived the sign-off's mutants
     - caught by ``make eco-mutant-survivors-fails`` in zones 0 and 15
   * - Loop filter of the patched copy at the unit
     - no bench
     - 12 updates, ``make eco-mutant-survivors``
   * - CI
     - neither target
     - both, as ``eco-mutant-survivors`` and ``eco-mutant-survivors-bad``

The bench also built in Verilator, where it passed on the patched copy and
stopped at the zone 0 ``kick_backward`` check on the mutant. ``make eco-function`` was not run again, and its
report still lists survivor 10, because the sign-off's mutant check runs the
chip bench alone. No equivalence proof backs the argument that the ports
can't see the mutant.
