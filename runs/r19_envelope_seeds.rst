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

Cause
=====

Traces of the model's failing reads show a false timing lock near half a bit
in the preamble. Eleven of the twelve reads sit 0.35 to 0.49 bit off at the
preamble's end (bit 1024), and later slip by one bit: in seed 900000, zone 13,
the sampling phase runs +0.09, +0.35 at bit 200, +0.40 at bit 1000 and +0.50
at bit 1500, then slips to 0 near bit 1900. The phase leaves early toward the
side of the offset, because the baseline still reads -7 LSB at bit 200. The
open-loop timing detector on the preamble (zone 13) has a second stable zero
near +0.42 bit at effective amplitudes of 0.80 to 0.95 and none at 1.0 or
above. At amplitude 0.85 the gain starts at code 137 (effective 0.935) and
needs 143, and the acquisition phase's step of one code a sample pulls too
slowly: the failing reads average code 140 to 141 over bits 200 to 1000. The
twelfth read (seed 800000, zone 6) locked correctly and slipped in the data at
bit 2686.

Two preset changes were tried in the model, judged on 18 seed sets not used
for the diagnosis (2300000 to 4000000, 9,216 reads, both amplitudes):

.. list-table::
   :header-rows: 1

   * - Presets
     - Failed reads
     - False locks at bit 1024
     - Slips in the data
   * - release 1.0
     - 9
     - 8
     - 3
   * - initial gain 146
     - 4
     - 2
     - 1
   * - acquisition target +2 (6 sets only)
     - 15
     - 0
     - 13

A higher acquisition target ends the false locks but slips in the data, at
amplitude 1.15 too. An initial gain of 146 halves the failures but leaves two
false locks, in which the gain wanders low. No preset value removes the second
lock point; that needs a change to the timing loop, such as a hang-up
detector. Release 1.0 keeps its presets, and the presets, the model and the
design are unchanged by this run. The traces and trials came from scratch
scripts around the model that are not kept in the repository, so this
section records what was seen and cannot be rerun from a make target.

With the two further sets of r12 (0 and 1 failed reads), 13 of 11,264 corner
reads on seed sets other than the fitted one failed, 0.12%, all at the low
amplitude end. The envelope is therefore not met
with margin: ``make check-envelope`` passes only on the seed set that the
presets were fitted on, and row A1 stays open. Each sweep took 10 to 13 s on
six processes. ``make check-envelope-seeds`` now repeats the sweep over all 22
seed sets and fails, as a listed miss.
