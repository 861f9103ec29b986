==========================================
r19: envelope sweep over 20 more seed sets
==========================================

The reference model's envelope sweep (``make check-envelope``) reads every zone
at the 32 corners of the operating envelope with one set of data and noise
seeds, the set on which the presets of r12 were fitted. To measure the margin
that row A1 of the design review leaves open, the same sweep ran with 20 more
seed sets (``model/check_envelope.py --seed S`` for S = 300000 to 2200000 in
steps of 100000) on the presets of release 1.0 (commit 5a629aa), with no change
to the model, the presets or the design.

Eleven of the 20 sets had a failed read, 12 reads of 10,240 in all. Each was at
amplitude 0.85, at both offsets and both ends of the bit rate. Seven were a
one-bit slip with no bit in error after realignment, and five had 109 to 476
bits in error:

.. list-table::
   :header-rows: 1

   * - Seed
     - Zone
     - Corner (amplitude, offset, ppm, phase)
     - Result
   * - 300000
     - 15
     - 0.85, +10 LSB, -500, 0 bit
     - 321 errors
   * - 400000
     - 13
     - 0.85, +10 LSB, +500, 0.5 bit
     - 324 errors
   * - 800000
     - 6
     - 0.85, -10 LSB, -500, 0.75 bit
     - 109 errors
   * - 900000
     - 13, 15
     - 0.85, -10 LSB, -500, 0.25 bit; 0.85, +10 LSB, +500, 0.75 bit
     - 476 and 152 errors
   * - 1300000
     - 8
     - 0.85, -10 LSB, +500, 0 bit
     - slip
   * - 1400000
     - 0
     - 0.85, +10 LSB, -500, 0.25 bit
     - slip
   * - 1500000
     - 13
     - 0.85, -10 LSB, -500, 0 bit
     - slip
   * - 1700000
     - 15
     - 0.85, +10 LSB, -500, 0.5 bit
     - slip
   * - 1800000
     - 13
     - 0.85, -10 LSB, +500, 0.25 bit
     - slip
   * - 2000000
     - 0
     - 0.85, +10 LSB, -500, 0.25 bit
     - slip
   * - 2200000
     - 13
     - 0.85, -10 LSB, -500, 0.25 bit
     - slip

With the two further sets of r12 (0 and 1 failed reads), 13 of 11,264 corner
reads on seed sets other than the fitted one failed, 0.12%, all at the low
amplitude end. The envelope is therefore not met
with margin: ``make check-envelope`` passes only on the seed set that the
presets were fitted on, and row A1 stays open. Each sweep took 10 to 13 s on
six processes. ``make check-envelope-seeds`` now repeats the sweep over all 22
seed sets and fails, as a listed miss.
