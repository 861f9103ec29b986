=====================================================
r12: every zone across the operating envelope, model
=====================================================

The specification now states an operating envelope for every zone: amplitude
0.85 to 1.15, DC offset -10 to +10 LSB, -500 to +500 ppm, any start phase, at
1.0 LSB rms of noise, for a sector of a 1,024-bit preamble and 2,048 data bits.
``make check-envelope`` reads all 16 zones at the 32 corners of that envelope
with the reference model on three processes. This run is that sweep before and
after the fix, and the twelve bench runs on the RTL after it. No layout was
built.

Before (sweep script of commit f085d1e on the model and presets of commit
db0ea43), 150 of 512 corners failed, and every zone failed somewhere::

    zone  rate    corners  failed  errors  worst corner                      max |freq|
       0   100.0       32      14  854 +6na  0.85 -10 LSB -500 ppm 0.50 bit    0.00523
       2   112.0       32      11  1167 +5na  0.85 -10 LSB -500 ppm 0.25 bit    0.00401
      15   190.0       32      14  2189 +7na  0.85 -10 LSB -500 ppm 0.00 bit    0.00323
    envelope: 150 of 512 corners failed in 16 zones (23 s)

Of the 150, 134 were at amplitude 0.85. The phase trace of a failing read
(zone 15, 0.85, -10 LSB, -500 ppm, phase 0) shows the loop held at a false lock
near half a bit for 2,200 bits with the right frequency word, while the gain
code crept from 128 toward the 143 it needs at AGC step shift 3. The loop left
the false lock only once the gain came within about 3 codes. The mean
Mueller-Muller error measured against a fixed sampling phase on the preamble
has a stable zero near half a bit at amplitudes 0.85 and 0.9, and none at 1.0,
because the slicer's decisions follow the amplitude. A faster AGC alone did
not help: on data the sign-driven AGC wanders with a standard deviation of 13
codes at step shift 0 and 3.9 at shift 3, and the preamble's median magnitude
lies about 10% below that of data (29 against 32 LSB in zone 2), so no single
target and step serves both. Zone 0 sat at the NCO's step clamp of 2.0, which
the model at db0ea43 did not apply, so its before figures understate the slow
disc's problem.

The fix:

* The AGC has an acquisition phase (commit d6c1e82, ``rdc_agc`` only). Record
  word 25 gives its target, step shift and length in ADC words. A length of 0,
  the reset value, keeps the old behaviour. This changes the frozen RTL.
* The model clamps the step to 1.0..2.0 and the kick as the RTL does. The zone
  plan runs from 103 to 190 Mb/s in 5.8 Mb/s steps, so zone 0 can follow a slow
  disc. The presets use the acquisition phase (the preamble's median, step
  shift 0, 512 words), track with AGC step shift 4 and set kp_shift 5 (commit
  1b9c6ee). This left 8 of 512 corners failing, 5 of them slips on data.
* At baseline shift 7 the estimate follows the data's low frequencies and
  swings by about 10 LSB, which set off those slips. Shift 8 halves the swing.
  Its rounding offset (about 2.5 LSB) is absorbed by fitting the levels and AGC
  targets behind the loop, and a read starts at gain code 137, because the
  preamble's false lock appears only when the amplitude reads low (commit
  e31face). Shift 9 with the same fit left 6 corners failing, initial gains of
  134 and 140 left 1 each.
* The bench reads zone 0 at 0.85, -10 LSB, -500 ppm, zone 8 at the same corner
  and checks the acquisition phase's own target, all in ``+test=acquire``
  (commits e31face and ec38d66).

After (commit e31face), every corner reads without error::

    envelope: 0 of 512 corners failed in 0 zones (20 s)
    envelope check PASS

Two more seed sets (``--seed 100000`` and ``--seed 200000``) gave 0 and 1
failed corners, the one in zone 8 (0.85, -10 LSB, -500 ppm, phase 0, 292
errors), which is why the bench reads zone 8.

.. list-table::
   :header-rows: 1

   * - Zone
     - Rate before, after (Mb/s)
     - Failed corners before
     - Errors before
     - Failed corners after
   * - 0
     - 100.0, 103.0
     - 14
     - 854, 6 unaligned
     - 0
   * - 1
     - 106.0, 108.8
     - 8
     - 1,756, 3 unaligned
     - 0
   * - 2
     - 112.0, 114.6
     - 11
     - 1,167, 5 unaligned
     - 0
   * - 3
     - 118.0, 120.4
     - 6
     - 1,824, 1 unaligned
     - 0
   * - 4
     - 124.0, 126.2
     - 9
     - 1,318, 6 unaligned
     - 0
   * - 5
     - 130.0, 132.0
     - 8
     - 977, 6 unaligned
     - 0
   * - 6
     - 136.0, 137.8
     - 9
     - 2,024, 6 unaligned
     - 0
   * - 7
     - 142.0, 143.6
     - 11
     - 2,287, 6 unaligned
     - 0
   * - 8
     - 148.0, 149.4
     - 11
     - 1,420, 7 unaligned
     - 0
   * - 9
     - 154.0, 155.2
     - 9
     - 1,168, 5 unaligned
     - 0
   * - 10
     - 160.0, 161.0
     - 3
     - 4, 2 unaligned
     - 0
   * - 11
     - 166.0, 166.8
     - 7
     - 255, 6 unaligned
     - 0
   * - 12
     - 172.0, 172.6
     - 10
     - 282, 9 unaligned
     - 0
   * - 13
     - 178.0, 178.4
     - 9
     - 337, 7 unaligned
     - 0
   * - 14
     - 184.0, 184.2
     - 11
     - 917, 9 unaligned
     - 0
   * - 15
     - 190.0, 190.0
     - 14
     - 2,189, 7 unaligned
     - 0

The largest frequency word after the fix is 0.0031 samples per bit (zone 0),
against 0.058 of room below the clamp. The model's own check (``python3
model/rdc_model.py``) passes in all 16 zones at e31face, where it failed in six
at db0ea43. ``make check-envelope-fails`` fails as intended on the preset image
of db0ea43 (399 of 512 corners).

All twelve bench runs pass on the RTL with the presets of e31face (``make
bench``). Each run's own wall time, from its simulator log:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - workload
     - pass
     - 0.14
   * - acquire
     - pass
     - 0.27
   * - idle
     - pass
     - 0.14
   * - zone
     - pass
     - 0.75
   * - spi
     - pass
     - 0.18
   * - bist
     - pass
     - 1.38
   * - resets
     - pass
     - 0.21
   * - drain
     - pass
     - 0.12
   * - capacity
     - pass
     - 0.10
   * - flags
     - pass
     - 0.17
   * - adapt
     - pass
     - 0.73
   * - longread
     - pass
     - 0.31

Coverage and mutants (``make function``) first ran at e31face: 96.8% of lines
and 96.0% of branches, 26 of 30 mutants and 17 of 20 in control, against 28 of
30 and 20 of 20 in r11. Two new survivors were in ``rdc_agc``. The inverted
acquisition flag is now caught by the bench's acquisition check (seen by hand
on the inverted RTL, gain code 136 against the 229 it reaches). One bit of the
acquisition count, which changes the phase's length by a few words, still
survives, because no port-level test here reaches it. At ec38d66 ``make
function`` passes with 97.1% of lines, 96.3% of branches, 27 of 30 mutants and
17 of 20 in control. The unit benches and ``make check-loop-latency`` (worst 10
cycles) pass.

Unchecked: the margin at the corners is small (1 failed read in 1,536 over
three seed sets). Synthesis, gate simulation, equivalence and the layout were
not run on the changed AGC, so the netlists of r11 lack the acquisition phase,
and the RTL change needs its own review.
