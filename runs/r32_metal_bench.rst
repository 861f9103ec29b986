==========================================
r32: hang-up cases of release 1.3's bench
==========================================

Release 1.3 gives HANGUP a done bit (bit 5) and takes FALSE_LOCK (bit 4) at
the close of every tested block, the one skipped after a move included
(metal/50). The bench cases are in ``metal/60_bench_hangup_done.patch``, which
changes only the bench. They run inside the acquire test, so the bench keeps
its twelve runs, and they need no new case files.

The cases
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Case
   * - DONE in a case read
     - HANGUP is read halfway through the tests of the acquire read (zone 15,
       tests from bit sample 458 to 970) and of the zone 0 read that follows
       it (270 to 782), and again once the decoded bytes reach 64 bits past
       the preamble. DONE must be 0 and then 1, and the value read after the
       read must equal the one read in the data. The zone 0 read starts after
       a read that ended with DONE set, so its 0 shows the read start's clear.
   * - DONE in the last block
     - Zone 15 on held L3, two blocks of 512 bit samples. HANGUP is loaded
       halfway through the second block and must read DONE 0, and 0x0020
       after the read.
   * - Verdict after a move
     - Zones 0 and 15 on held L2 with unit taps and shifts of 31, four blocks
       of 128 bit samples from bit sample 0, so blocks 1 and 3 move and
       blocks 2 and 4 are skipped. The cured read switches the ADC to L3
       halfway through block 4 and must end with 2 moves, FALSE_LOCK 0 and
       DONE 1. The held read stays at L2 and must end with 2 moves,
       FALSE_LOCK 1 and DONE 1.
   * - No hang-up tests
     - Zone 8 on held L2 with a plan of no blocks from bit sample 400. HANGUP
       must read 0x0000 near the read start and 0x0020 after the read. With
       the timing loop off the same read must leave 0x0000.
   * - Existing checks
     - The held-level move counts also expect DONE 1, and the clear checks
       expect 0x0031 after one block of held L2, kept through a capture soft
       reset.

The register loads 0.35 to 0.65 us after a SPI frame starts, so each access
within a read is placed to load HANGUP halfway through the interval it
checks. A probe of the detector's internals, not committed, gave the margins
in the acquire test: the mid-test access loaded at least 1.0 us after the
start point and 1.4 us before DONE rose in zone 15 (2.2 us and 2.5 us in zone
0), and the switch to L3 fell 63 and 62 bit samples into block 4 of 128.

The acquire read moved the phase once on its own and was cured, and HANGUP
read 0x0021 in its data.

Release 1.2
===========

``make metal-bench-release`` copies release 1.2's sources with every metal
patch but 50 to 59 and runs the twelve runs with the half-move probe in the
simulator. It failed on the acquire run alone, with 17 errors, and the other
eleven runs passed::

  metal bench: FAIL: the copy fails or does not run test=acquire
  test=acquire.log:70959000 ERROR acquire: done 0 after the sync mark (HANGUP 0x0001), expected 1
  test=acquire.log:163059000 ERROR zone 0 after a read that ended done: done 0 after the sync mark (HANGUP 0x0000), expected 1
  test=acquire.log:1567146000 ERROR zone 0, L2 (-44) then L3 (-25) after the last move: 2 half-bit moves, false lock 1, done 0, expected 2, 0 and 1
  test=acquire.log:1660450000 ERROR zone 0, L2 (-44) to the end: 2 half-bit moves, false lock 1, done 0, expected 2, 1 and 1
  test=acquire.log:1751194000 ERROR zone 15, L2 (-44) then L3 (-25) after the last move: 2 half-bit moves, false lock 1, done 0, expected 2, 0 and 1
  test=acquire.log:1933184000 ERROR zone 8 held at L2 without hang-up tests: register 0x0c reads 0x0000, expected 0x0020 (mask 0xffff)
  test=acquire.log:2108930000 ERROR one block of held L2: register 0x0c reads 0x0011, expected 0x0031 (mask 0xffff)

Release 1.2 has no bit 5, so every check that expects DONE set fails (two
after the sync mark, five held-level move counts, four verdict reads, the
reads without hang-up tests and through the last block, and four clear
checks). The cured reads are the only checks that fail on FALSE_LOCK, 1
where 0 is expected in both zones, because release 1.2 keeps the verdict of
block 3 through the skipped block 4. The held reads give FALSE_LOCK 1 on
both releases. The checks that expect DONE 0 pass on release 1.2 by default,
so only the mutants below show them failing.

``make metal-bench-release-fails`` passes only when that run fails with
FALSE_LOCK 1 after a cured move, and CI runs it. With patch 50 put into the
release copy it failed, as it must::

  metal bench: release 1.2's RTL passed the metal bench

Release 1.3
===========

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - Acquire run, simulator with the probe
     - 17 errors
     - pass
   * - Other eleven runs
     - pass
     - pass
   * - Sign-off bench, ``make metal-bench``
     - not run
     - pass, 17 of 17 items

Mutants
=======

``make metal-mutants`` applies each patch of ``metal/mutants/`` to a copy of
the metal sources and runs the bench with the probe, the acquire run first,
until a run fails. The copy without a mutant passed all twelve runs first.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure
   * - 01_done_without_loop
     - DONE set without the timing loop
     - zone 8 with the timing loop off reads 0x0020
   * - 02_done_before_start
     - DONE set before the start point
     - HANGUP 0x0020 ahead of the start point
   * - 03_done_in_last_block
     - DONE set with one test left
     - done 1 halfway through the last block
   * - 04_done_no_restart
     - no clear of DONE at a read start or datapath soft reset
     - zone 0 read: done 1 halfway through the tests
   * - 05_done_no_reset
     - no pad reset of DONE
     - HANGUP reads 0x0020 after the pad reset
   * - 06_false_lock_judged_only
     - FALSE_LOCK left on skipped blocks, as in release 1.2
     - zone 0 cured read: false lock 1
   * - 07_false_lock_skip_clears
     - FALSE_LOCK cleared on skipped blocks
     - zone 0 held read: false lock 0
   * - 08_done_unread
     - HANGUP bit 5 reads 0
     - acquire: done 0 after the sync mark
   * - 09_done_reads_false_lock
     - HANGUP bit 5 reads FALSE_LOCK
     - acquire: done 0 after the sync mark

::

  metal bench: 9 of 9 mutants caught, 0 survived, 0 not run
  metal bench: PASS

``make metal-mutants-fails`` runs the same target on a patch that rewords the
comment above the done register. All twelve runs passed on it and the target
failed, as it must::

  metal bench: mutant comment: survived
  metal bench: 0 of 1 mutants caught, 1 survived, 0 not run
  metal bench: the mutant check failed as expected

Function checks
===============

The sign-off's function checks ran on the metal copy as ``make
metal-function`` does, with ``-j 3`` added so that the mutants above could
run beside it. The bench passed in 298 s there, and ``make metal-bench``,
run alone with ``-j 1``, passed all 17 items in 172 s::

  PASS  bench        17 of 17 items passed, 298 s
  PASS  coverage     3 of 3 items passed, 302 s
  PASS  mutants      2 of 2 items passed, 668 s
  SIGNOFF PARTIAL holmium_rdc-metal (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (commit 309e8c2)
     - Release 1.3 with patch 60
   * - Lines covered
     - 98.75%
     - 98.756% (1,508 of 1,527)
   * - Branches covered
     - 97.68%
     - 97.691% (677 of 693)
   * - Mutants caught, all modules
     - not run here
     - 28 of 30 (93.3%), 4 others proved equivalent
   * - Mutants caught, control logic
     - not run here
     - 20 of 20, 1 set aside

The two survivors are those of release 1.2 (r27, r29): survivor 3, the
preset memory's read-data enable stuck at 1, which ``tests/mutants.mk``
catches at the unit, and survivor 10 in the loop filter's backward kick,
which ``make eco-mutant-survivors`` catches (r25). None of the draws fell in
the done register or HANGUP's bit 5.

Not checked
===========

* The bench does not compare the reference model with HANGUP. The model's
  cycle loop (``Receiver.equalize_cycles``) still keeps FALSE_LOCK with
  release 1.2's meaning and has no done bit, which only its trace and the
  envelope sweep print.
* The cure is forced by switching the held level, as in release 1.2's
  skipped-block case, and not by a move that finds the right phase.
* The interface specification and the integration notes still describe
  HANGUP as in release 1.2.
* Gate-level runs, the read start sweep and random start states were not
  run on the metal copy.
