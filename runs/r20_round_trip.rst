=============================================
r20: gain round trip and acquisition, model
=============================================

Seed sets for the final judgement
=================================

The envelope sweep of release 1.1 is judged once, at the end, on 40 seed sets
that no earlier run and no trial of this run has read:
``model/check_envelope.py --seed S`` for S = 60000000 to 63900000 in steps of
100000. Every corner's own seed is S + 1000 (zone + 1) + corner, so these sets
share no corner seed with each other or with the sets read before.

Seed sets read before this run are 0 (the presets' own fit, r12), 100000 to
2200000 (r12 and r19) and 2300000 to 4000000 (r19's trials). Diagnosis and
trials in this run read only those sets and sets from 5000000 to 9900000.

Round trip in the model
=======================

The reference model now converts ADC word ``w`` at the gain code that the
AGC's accumulator held after word ``w - 20``: a round trip of 12 words from
the port register to the first word converted at the new gain, which the
specification now states as the chip's limit, and 8 words inside the chip
from the ADC pad to the accumulator. The model also runs the baseline and the
AGC a word at a time, as the capture does. The bench's ADC model applies each
code 12 adc_clk edges after the port shows it (``+round_trip``).

Baseline: release 1.0 with the round trip
=========================================

Release 1.0's preset image (commit 5a629aa, ``--presets``) on the 23 seed sets
0 and 100000 to 2200000, 11,776 reads:

.. list-table::
   :header-rows: 1

   * - Round trip
     - Failed reads
     - Phase over 0.25 bit off at bit 1,024
     - Failed reads by zone
   * - none (1 word)
     - 4
     - 1
     - zone 0: 2, zone 1: 1, zone 2: 1
   * - 12 words
     - 71
     - 68
     - zone 0: 18, zone 2: 5, zone 3: 1, zone 6: 2, zone 12: 1, zone 13: 44

With the round trip the sign loop at step shift 0 hunts by 10 to 20 codes
through the preamble, and nearly every failure is a false lock near half a
bit at the preamble's end.

Cause
=====

``make trace-read`` prints one read's phase, frequency word, gain code,
baseline and slicer statistics at chosen bits. Three causes came out of it:

* The preamble's ADC-rate magnitudes crowd at the 4T peaks and near zero. At
  zone 11 a gain 28% high put only 54.5% of them above the median target, so
  a sign loop is weak and noisy there, and with the round trip it hunts.
* At the right gain the false lock near half a bit is still stable in some
  zones (zone 3, seed set 0, +0.42 to +0.49 bit from bit 256 to 2,000 with
  the gain at 142 to 144), so a better AGC alone does not remove it. At the
  false lock about a third of the decisions take L2 or L6 and few take L3 or
  L5. At the right phase L2 and L6 nearly vanish on the preamble and L3 and
  L5 are a third.
* The data slip after a correct lock (r19: seed set 800000, zone 6, bit
  2,686) comes from the sign loop's gain wander on data together with the
  baseline's swing on the data's low frequencies. With release 1.0's presets
  the gain rises from 147 to 158 by bit 2,400 while the baseline swings
  between -17 and -9 LSB, and the phase runs to +0.18 bit with the slicer
  error at 6.3 LSB. It is not the timing loop's margin. With the windowed
  tracking of 1.1 the same read holds the gain at 142 to 146 and the phase
  within 0.05 bit.

Trials
======

Each trial read the 11 seed sets 0 and 100000 to 1000000 (5,632 reads) with
a 12-word round trip. Trials up to c9 used 7 internal words, the final
settings 8.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Failed reads
   * - 1.0
     - release 1.0's presets
     - 38
   * - c1
     - sign sums over 16-word windows with a 20-word hold
     - 325
   * - c2
     - c1, timing loop held for the first 180 words
     - 319
   * - c3
     - release 1.0's AGC, hang-up test on the mean slicer error
     - 52
   * - c6
     - linear sums over windows of whole preamble periods
     - 76
   * - c7
     - c6 and the slicer-error hang-up test, 3 blocks of 128
     - 4
   * - c8
     - c6 and the L2/L6 hang-up test, 8 blocks of 64
     - 0 (and 1 in 15,360 more reads, a data error at amplitude 1.15)
   * - c9
     - c8 with windowed tracking on the data's mean, shift 3 more
     - 1 (a data error, gain drifting 147 to 154)
   * - final
     - c9 with tracking shift 5 more, hold 22
     - 0

Sign sums over short windows strobe the 12-bit preamble period, so each
window sees the same part of the pattern (c1). Holding the timing loop until
the gain settles does not help, because the false lock is also stable at the
right gain (c2). The slicer-error test cannot tell a false lock from a gain
error while the gain hunts (c3). The chosen design sums ``target - |x|`` over
windows of whole preamble periods and tests blocks for L2 and L6 decisions,
because each of these alone left failures (c6, c3) and together they left
none.

Two changes followed the design review. Each read now starts with a hold, so
the first window sums no word converted at the read before's gain, and a
block moves the phase only if it also holds at most 12 L3 or L5 decisions.
The second came from the bench: in +test=resets a capture and datapath soft
reset in the middle of a sector made the detector move a correct lock on
data (the AGC was acquiring on data with the preamble's target), and the next
sector read wrongly. With either the detector or the windowed AGC turned off
the test passed, and with the L3 and L5 condition it passes.

Results on the fitting and diagnosis sets
=========================================

With the final settings, the 12-word round trip and 8 internal words:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Seed sets
     - Failed reads
   * - envelope
     - 0, 100000 to 4000000, 5000000 to 5900000 (51)
     - 0 of 26,112
   * - envelope, VGA starting at code 0
     - 5000000 to 5900000 (10)
     - 0 of 5,120
   * - envelope, VGA starting at code 255
     - 6000000 to 6900000 (10)
     - 0 of 5,120
   * - amplitude 0.80 only
     - 0, 100000 to 1000000 (11)
     - 0 of 2,816

The acquisition is a hold and three windows, 232 to 262 ADC words by zone,
and the hang-up tests run from bit sample 270 to 458 for eight blocks of 64,
ending before bit 970 of the preamble.

Bench
=====

+test=acquire now also reads the corner of r19 (seed set 900000, zone 13,
amplitude 0.85, -10 LSB, -500 ppm, phase 0.25 bit) with the 12-word round
trip. It passes on 1.1. It also passes on release 1.0's RTL and presets with
the same bench, at round trips of 1 and 12 words, so it was never seen to fail
on 1.0. Twenty more corners that fail in the model with 1.0's presets and the
round trip (four more of r19's and 16 drawn from the baseline sweep, all at
amplitude 0.85) all read correctly on 1.0's RTL. The RTL does not show the
model's false lock at these corners, and the cause of that difference
between the model and the RTL was not found. It is a listed weakness.

Held-out sets
=============

After the design, the presets and the RTL were final (commit 65356a8), the
40 seed sets named at the top were read once with ``make
check-envelope-seeds`` (every zone at all 32 corners, 12-word round trip) and
once with ``make envelope-margin`` (the same sets at amplitude 0.80 only,
beyond the envelope). Nothing was changed after them.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Reads
     - Failed
   * - envelope, amplitude 0.85 and 1.15
     - 20,480
     - 0
   * - amplitude 0.80
     - 10,240
     - 0

::

  model: seed 63900000: envelope: 0 of 512 corners failed in 0 zones (14 s)
  model: 0 failed corner reads over 40 seed sets

What this run did not check: the model has no clamp of the phase kick and no
hold of the NCO phase, so a half-bit move that they cut short (review row B4)
is not modelled; no amplitude step in the data was tried (B9); a read gate
later than the preamble's start was not tried (B6); and the model's false lock
was not seen on the RTL of release 1.0 (see Bench).
