=========================================
r28: envelope seed sets for release 1.2
=========================================

Release 1.2's model and RTL are judged once, at the end, on 40 seed sets that
no run and no trial has read: ``model/check_envelope.py --seed S`` for S =
83000000 to 86900000 in steps of 100000 (``ENVELOPE_SEEDS_1_2`` in the
envelope make file). The range was chosen above every range that the run
records and the envelope make file name (0, 100000 to 4000000, 5000000 to
9900000 and release 1.1's 60000000 to 63900000), with a start that no earlier
range shares. Every corner's own seed is S + 1000 (zone + 1) + corner, so
these sets share no corner seed with any set read before. When this record
was written, nothing had read them. Diagnosis and trials of release 1.2 read
only the sets named above as read before, and sets from 10000000 to 19900000.

Runs
====

The model and the make targets were final at commit 24e17ec. The RTL was
release 1.2's patched copy from ``make eco-src`` with patches 00, 10, 20 and
40, where patches 10 and 20 were those of the RTL branch at its commit
ead152b. Each target ran once, in this order, and nothing was changed after
them:

* ``make envelope-seeds-1-2``: release 1.2's model (``--timing-loop rtl12``,
  12-word round trip) on the 40 sets, every zone at all 32 corners.
* ``make envelope-margin-1-2``: the same sets at amplitude 0.80 only, beyond
  the envelope.
* ``make envelope-rtl-1-2``: the first two sets (83000000 and 83100000) on the
  RTL, every zone and corner, through the bench's hangup test, four reads at a
  time with one simulator thread each, compared read by read with the model's
  run above.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Failed
     - Reads with a half step (backward)
   * - model, amplitude 0.85 and 1.15
     - 20,480
     - 0
     - 3,378 (282)
   * - model, amplitude 0.80 (margin)
     - 10,240
     - 0
     - 4,587 (392)
   * - RTL, sets 83000000 and 83100000
     - 1,024
     - 0
     - 163 (12) in the model's run of the same reads

No read's result differs between the model and the RTL. The model set
FALSE_LOCK after none of its reads. The logs end::

  model: seed 86900000: envelope: 0 of 512 corners failed in 0 zones (22 s)
  model: 0 failed corner reads over 40 seed sets
  rtl reads: 0 of 1024 reads failed on the RTL, 0 not run, 0 differ from the model (267 s)

The model's sweep took 17 minutes on four processes, the margin 10 minutes and
the RTL reads 4.5 minutes.

Not checked
===========

* The RTL reads ran at ``+seed=1`` (adc_clk phase 3.4 ns) with no read start
  delay, and the bench's hangup test does not read HANGUP, so the RTL's half
  steps and FALSE_LOCK in these reads were not compared with the model's.
* The model and the RTL do not start a read alike (run r24), so agreement on
  these reads does not mean that every read would agree.
* The bench patch of review rows B4 and B5 (patch 30) was not in the copy
  that the RTL reads ran on.
