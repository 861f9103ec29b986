=====================================
r23: mutant proofs of release 1.1
=====================================

The sign-off's mutant check replaces a drawn mutant when a proof shows that it
changes no output. Each survivor gets two proofs from ABC, with limits on
processor time that the command line in the ``.cmd`` file beside each proof
log shows: the difference-follow step (``pdr``) may use 15 s for each depth
it tries, and
the sequential proof of the whole design (``dprove``) 20 s. In the release
run of r22 the proofs of mutant 0 (the interpolator's ``early_product``
without a reset) and mutant 18 (bit 7 of ``sample0``'s soft-reset value in
the baseline) ended undecided, so both counted as survivors and the score was
27 of 30. The function run of commit cdac8f5 had proved both (29 of 30).

Cause
=====

The two proofs are undecided because release 1.1's RTL made them far larger
than their limits, not because of the machine's load, the ``patience`` key or
lost names:

* Commit cdac8f5 is one RTL change older than release 1.1, not the same RTL.
  Commit 53e6c57, the only change to rtl/ between the two, adds the hang-up
  detector's 4-bit move count and the HANGUP register (0x0C) that reads it.
  On cdac8f5's sources the difference-follow step proves mutant 0 in 0.55 s
  and mutant 18 in 0.04 s. On release 1.1's sources the same step is stopped
  at its 15 s limit, and so is the sequential proof at 20 s.
* The move count is what a port can read that cdac8f5 could not. In a scratch
  copy of release 1.1 in which the HANGUP register reads zero (with the
  testbench's move check switched off, because the acquire test reads it),
  both mutants are proved again in under half a second, on models of the
  same 1,078 and 784 registers as cdac8f5's.
* The limits are processor time, so a busy machine stretches a proof's wall
  time but leaves its budget. With two busy loops of the run's own on the one
  processor that it was held to, each proof took about three to four times
  as long on the clock, stopped at the same limits and gave the same
  verdicts. The ABC progress lines show that the loaded run got about two
  thirds as far within its 15 s as an idle one, but an idle run is still far
  short.
* ``patience = 4`` multiplies the tools' time-outs on the clock, which these
  proofs never reach. The proof command lines were unchanged
  (``prlimit --cpu=20`` and ``--cpu=15``), and so were the survivors.
* The mutants' names are intact in every run
  (``u_core.u_timing.u_interpolator.early_product`` and
  ``u_core.u_capture.u_baseline.sample0``), and the RTL reader gave no
  warning.

Repeated by hand on the proof model of run 1 below, with the sign-off's own
ABC script and a longer limit, the sequential proof shows mutant 18 equal to
the design after 487 s, and the whole ABC run took 501 s of processor time,
25 times the budget. For mutant 0 the same proof on run 1's model gave up
by itself after 1,461 s (``Networks are UNDECIDED``), and on run 4's model,
where the difference-follow step had proved it, it had no answer after 600 s.

Runs
====

Each run is ``signoff run CONFIG --only lock,design,bench,mutants``, with
``--only design,bench,mutants`` on the copies of other sources (runs 4 and 5,
which were not committed), and its own ``--out`` in the build folder. Run 2
read a scratch copy of signoff/holmium_rdc.toml with ``patience = 4``. The
machine has 15 cores and was shared with other jobs. The load is the one-minute load average at the start and the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources, setting
     - Load
     - Bench, mutants (s)
     - Survivors
   * - 1
     - release 1.1, ``-j 3``
     - 1.3, 8.2
     - 186, 347
     - 0, 3, 18 (27 of 30)
   * - 2
     - release 1.1, ``-j 3``, ``patience = 4``
     - 12.9, 22.4 (26.3 during the run)
     - 121, 401
     - 0, 3, 18 (27 of 30)
   * - 3
     - release 1.1, ``-j 1``, the run and two busy loops of its own held to
       one processor
     - 5.1, 6.9
     - 808, 2,298
     - 0, 3, 18 (27 of 30)
   * - 4
     - commit cdac8f5, ``-j 3``
     - 6.3, 12.7
     - 164, 357
     - 3 (29 of 30), and control mutants 90 and 99, which the later move
       check catches
   * - 5
     - release 1.1 with HANGUP reading zero, ``-j 1``
     - 1.1, 2.0
     - 239, 770
     - 3 (29 of 30), and control mutants 90 and 99 with the move check off

The proofs of mutants 0 and 18, as the logs show them. The clock time runs
from a proof's command line to the last line of its log. ABC's own figures
are on the clock too.

.. list-table::
   :header-rows: 1

   * - Run
     - Difference-follow, mutant 0
     - Difference-follow, mutant 18
     - Sequential proof, mutants 0 and 18
   * - 1
     - stopped, last progress at 14.2 s
     - stopped, last progress at 11.7 s
     - first bounded check done at 15 s and 14 s, then stopped with no
       answer
   * - 2
     - stopped, last progress at 14.2 s
     - stopped, last progress at 12.1 s
     - first bounded check done at 15 s and 14 s, then stopped with no
       answer
   * - 3
     - stopped, last progress at 41.4 s (as far as run 1 at 10.0 s)
     - stopped, last progress at 32.0 s
     - first bounded check done at 64 s and 51 s, then stopped with no
       answer
   * - 4
     - proved in 0.55 s (1,078 registers)
     - proved in 0.04 s (784 registers)
     - not needed
   * - 5
     - proved in 0.36 s (1,078 registers)
     - proved in 0.04 s (784 registers)
     - not needed

Fix
===

No setting of the project's can reach these limits, so neither ``patience``
nor an idle machine was added to the release procedure, and the sign-off
configuration is unchanged. Both mutants stay in the draw. Release 1.1 keeps
27 of 30, above the bar of 26, with three survivors that the chip's ports
cannot show (design review, row M1, and run r22). The RTL is frozen and is not changed to
help the proofs.

When you compare mutant scores between runs, compare runs of the same RTL. A
new register that a port can read can turn a proof of a second into one of
minutes, and the mutant is then a survivor on the same draw.

Not checked
===========

How the move count makes both proofs so much harder was not traced. Mutant 0
was not proved equal on release 1.1 by any means, so that it changes no port
rests on the reasoning of run r22. Release 1.0's sources were not run again.
