=============================================
r24: the model's timing loop against the RTL
=============================================

Release 1.0's RTL read correctly every corner that the model had failed in
runs r19 and r20 with release 1.0's presets, and the cause was left open. This
run traces one such read on both sides, gives the reference model the RTL's
timing loop, and with it finds the bench case that fails on release 1.0 and
passes on release 1.1.

The RTL's loop in the model
===========================

``model/check_envelope.py``, ``trace_read.py`` and ``gen_cases.py`` take
``--timing-loop``. The default, ``model``, is the model's own loop at the bit
rate, which release 1.1's cases and sweeps read. ``rtl11`` runs release 1.1's
loop one clk cycle at a time:

* the NCO on input pairs, with its 24-bit phase of 22 fraction bits, the step
  clamp, the hold of the first position in [-1, 2) samples, and the kick taken
  in every cycle, also one without a word;
* the interpolator's 6-bit fraction and weights in 1/128, rounded and
  saturated as the RTL does;
* the FIR output for the sample two places behind the newest, the slicer
  register three cycles after the interpolator output, the Mueller-Muller
  error summed over both lanes one cycle later, the kick and frequency word
  one cycle after that, so the NCO takes the kick five cycles after the
  window's newest sample and the kicked sample leaves the interpolator four
  cycles later;
* the hang-up detector's counts per slicer cycle, and the half step added to
  the proportional kick ahead of the clamp to under one sample.

``rtl12`` is ``rtl11`` with review row B4's fix: the half step passes the
clamp, and the NCO takes it forward, or backward where phase plus kick plus
half step reaches 2.0 samples. The model also reports FALSE_LOCK per read.
The capture's words reach the loop in the FIFO's pattern of one empty cycle in
four.

``make trace-rtl`` reads one envelope corner on the RTL of release 1.0, 1.1 or
1.2 through release 1.2's bench (patch 40 lets the hangup test take any zone),
with a second top in ``tests/trace`` that logs every bit sample's position,
the frequency word, gain code, baseline, kicks, half steps, the capture words
and the taps. It prints the model's trace beside the RTL's, then replays the
RTL's capture words and taps through the cycle loop and compares every
position, equalized sample and decision. The taps come from the RTL because
the model's adaptation is its own. With the model's taps the replay differs
from bit sample 726 on (``make trace-replay-fails``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Read (seed set, zone, corner)
     - Half steps
     - Replay
   * - 1.0
     - 900000, 13, 1 (r19's corner)
     - none
     - 3,052 bit samples, no difference
   * - 1.0, 1.1
     - 900000, 4, 5
     - none
     - no difference
   * - 1.1
     - 10000000, 0, 9 / 0, 10 / 1, 7
     - 2 / 1 / 1
     - no difference with ``rtl11``
   * - 1.2 (patches 10 and 20)
     - the same three
     - 1 / 1 / 1, two of them backward
     - no difference with ``rtl12``, while ``rtl11`` differs on the two
       backward moves

Why release 1.0's RTL read the model's failing corners
=======================================================

r19's corner (seed set 900000, zone 13, amplitude 0.85, -10 LSB, -500 ppm,
phase 0.25 bit) with release 1.0's RTL and presets, from ``make trace-rtl
TRACE_RELEASE=1.0``. Phase is the sampling phase from the bit centre at that
sent bit, and the frequency word is bits 23:8 of the loop's frequency::

  sent bit | model k   phase   freq gain   base |   RTL k   phase   freq gain   base
       200 |     199  +0.365    +20  141   -6.4 |     197  +0.331     +7  141   -7.0
       400 |     399  +0.373    +18  142  -10.0 |     397  +0.448    +15  143  -10.0
       600 |     599  +0.416    +13  141  -11.0 |     597  +0.429    +11  138  -12.0
       800 |     799  +0.355     +6  142  -10.9 |     797  +0.093    -10  140  -12.0
      1024 |    1023  +0.415     +9  140  -11.9 |    1021  -0.003     -2  142  -13.0
      2000 |    1998  -0.349    +15  143  -13.1 |    1997  +0.011     +8  143  -13.0

Both sides fall into the false lock near half a bit by bit 200. The RTL leaves
it near bit 720 and is on the bit centre by bit 800, while the model's own
loop stays there through the preamble and slips in the data (502 bits in
error). The lock is only just stable, so small changes in the model's own loop
decide this read either way:

.. list-table::
   :header-rows: 1

   * - Model's own loop, this read
     - Fails at
     - Reads correctly at
   * - correction delay in bit samples (10 in the model)
     - 8, 10
     - 4, 6, 12, 14, 16
   * - first sample position (1.5 in the model)
     - 0.5, 1.5
     - 0, 1.0, 2.0, 2.5

The model's loop and the RTL's differ in just such things. The model starts
at position 1.5 in the first word and steps bit by bit, and its correction
comes 10 bit samples late, with an exact cubic interpolator. The RTL starts at
phase 0 on the capture's first word, which on the bench is the fourth word of
the stream (position 4.0), steps on input pairs and corrects in cycles. The
bench also converts at VGA code 128 until the initial code has travelled
round. A different start and path put different corners into the false lock,
so the model failed one set of corners and the RTL another. r20 drew its 20
RTL corners only from the model's failures, so none of them failed.

The RTL's own failures bear this out. On release 1.0's RTL and presets
(``make rtl-reads RTL_RELEASE=1.0``), 1,024 reads of seed sets 300000 and
400000 failed 11 times: zone 3 (4), zone 4 (4, corners 5 and 21 in both sets),
zone 13 (2) and zone 15 (1). 69 more reads, every read of 10 seed sets (0 to
800000 and 1000000) that either model loop failed, failed 19 times, 18 of them
zone 4 at corners 5 and 21, in every set. How well each model predicts the
RTL:

.. list-table::
   :header-rows: 1

   * - Model
     - Sets 300000 and 400000: RTL failures predicted, false alarms
     - 69 reads: RTL failures predicted, false alarms
   * - own loop
     - 1 of 11, 11
     - 1 of 19, 36
   * - ``rtl11``
     - 4 of 11, 9
     - 18 of 19, 24
   * - ``rtl11 --bench-start``
     - 6 of 11, 6
     - 17 of 19, 2

``--bench-start`` reads the case file's samples from the capture's first word
on, at code 128 until word 12 and with AGC moves 19 words late, as the traced
read showed. The remaining differences are in the capture: the RTL's AGC moves
reach the ADC 19 or 20 words after the word that made them, as each word
crosses into clk, where the model takes 19 every time (20 every time predicted
no better), so the gain codes differ by one move here and there from word 20
on. The model's adaptation also differs from the RTL's from about
bit 700.

Regression case
===============

.. list-table::
   :header-rows: 1

   * - Attempt
     - Corner
     - Why
     - Release 1.0 (RTL and presets)
     - Release 1.1
   * - 1
     - seed set 900000, zone 4, corner 5 (0.85, -10 LSB, +500 ppm, 0.25 bit)
     - ``rtl11`` fails it with 1.0's presets in every seed set tried (10 of
       10), so the false lock comes from the loop's start at that corner and
       not from the draw of noise, and the model's own loop reads it
     - fails at all four adc_clk phases (``+seed=1`` to 4): false lock near
       -0.45 bit through the preamble, no decoded bits line up
     - passes at all four phases, with no half step (the windowed AGC keeps
       the phase out of the lock), and passes on 1.2

The first attempt gave the case, so no other was made. At read start delays of
0, 2.5, 7.5, 12.5 and 20 ns release 1.0 fails the read as well, and at 5 ns it
reads it. Release 1.1 and 1.2 read it at all six delays. The trace of release
1.0's RTL on it beside ``rtl11``::

  sent bit | model k   phase   freq gain   base |   RTL k   phase   freq gain   base
       200 |     202  +0.307    -17  131   -7.6 |     198  +0.385     +2  133   -9.0
       400 |     402  +0.424     -6  140  -11.0 |     397  -0.493     +3  136  -11.0
      1024 |    1026  +0.497     -9  136  -12.1 |    1021  -0.401     -2  137  -12.0

``eco/40_regression_case.patch`` adds the case files ``false_lock.*`` (written
by ``python3 model/gen_cases.py --release 1.2``) and has the acquire test read
them after the hangup case, through the hangup test with the zone taken from
the case. The patched acquire test passes on release 1.1's RTL and on release
1.2's. To see the case fail on release 1.0::

  make trace-rtl TRACE_RELEASE=1.0 TRACE_SET=900000 TRACE_ZONE=4 TRACE_CORNER=5

which prints ``rtl reads: 1 of 1 reads failed on the RTL`` (``TRACE_RELEASE=1.1``
prints 0 of 1).

Not checked
===========

* The RTL reads ran at ``+seed=1`` (adc_clk phase 3.4 ns) and no read start
  delay, apart from the regression case.
* Fitting the AGC's move delay per word to the traced read (19 or 20 words by
  the word's capture cycle) still left 151 of 1,570 words at a different gain
  code, so the model's AGC was left as it is.
* The acquire test now makes six reads, of which five are judged, so the read
  start sweep on the patched bench needs ``acquire:6:5`` in place of
  ``acquire:5:4``. That sweep was not run on the patched bench.
* The model's capture is not made cycle exact, so ``--bench-start`` still
  misses 5 of the 11 RTL failures of seed sets 300000 and 400000.
