=========================
Holmium-RDC specification
=========================

Holmium-RDC is a PRML read-channel chip for archival optical drives, built in
IHP SG13G2. An external 8-bit ADC samples the disc's RF signal at 200 MS/s and
sends two samples on a 16-bit bus at each rising edge of its 100 MHz clock. The
chip recovers the bit timing, equalizes the samples toward a PR(1,2,2,2,1)
target, detects the bits with a radix-4 Viterbi detector on the 10-state d=1
trellis and sends them out on an 8-bit bus with a valid and a forwarded
66.67 MHz clock. The core clock is 133.33 MHz. The sustained read is 190 Mb/s,
or 1.425 bits per core cycle, and the capacity is two bits per cycle.

The chip is one flat level, ``holmium_rdc``, with a 71-pad ring, eight SRAMs
and about 31,000 standard cells. Everything you see at the pins and registers
is specified in the interface specification, and board-level use in the
integration notes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 40 18

   * - Unit
     - Module
     - Clock
     - Contents
     - Memories
   * - Capture
     - ``rdc_capture``
     - adc_clk, clk
     - ADC input registers, 8-word by 16-bit asynchronous FIFO, baseline loop,
       AGC loop for ``vga_gain``
     - none
   * - Timing recovery
     - ``rdc_timing``
     - clk
     - NCO, two-lane cubic interpolator, Mueller-Muller timing detector on
       tentative decisions, PI loop filter, loop-latency assertion
     - none
   * - Equalizer
     - ``rdc_equalizer``
     - clk
     - two-lane FIR of ``TAPS`` taps, slicer, pairing for the detector, delay
       line, replica filter and sign-error LMS
     - D0, D1: 2P 256x16
   * - Detector
     - ``rdc_detector``
     - clk
     - branch metrics, 10-state radix-4 add-compare-select, survivor memory,
       traceback, reorder buffer, packer, dec_clk divider and port registers
     - S0..S3: 2P 256x32
   * - Host
     - ``rdc_host``
     - spi_sclk, clk
     - SPI slave, registers, zone loader, memory BIST, status select, soft
       resets, clock-gate enables
     - P0, P1: 1P 256x32

``rdc_core`` holds the five units, the clk-domain reset synchronizer and the
root clock gates, and ``holmium_rdc`` holds the pads and ``rdc_core``. SRAMs,
clock gates, clock muxes and synchronizers are used only through their wrappers
(``rdc_sram_2p256x32``, ``rdc_sram_2p256x16``, ``rdc_sram_1p256x32``,
``rdc_clock_gate``, ``rdc_clock_mux``, ``rdc_sync2``, ``rdc_reset_sync``). Each
SRAM wrapper registers every macro input and the read data, so read data is
valid three cycles after the cycle in which the read enable is given (input
register, macro, read register).

``TAPS`` is the sizing parameter of ``rdc_equalizer`` and ``rdc_core``. It was
planned at 7, and 5 to 11 are accepted. The first synthesis at 7 gave 35,254
standard cells, so ``rdc_core`` sets it to 5, which comes nearest 31,000. The
reference model reads every bench case without error at 5 taps. Throughput does
not depend on it.

Data path
=========

All samples are signed two's complement. On the ADC bus ``adc_data[7:0]`` is the
earlier sample and ``adc_data[15:8]`` the later one.

Capture
-------

The ADC word is registered at the pad on adc_clk and written into an 8-word
FIFO with Gray-coded pointers and two-stage pointer synchronizers. The clk side
reads at most one word (two samples) per cycle. It pops only when at least two
words are visible, or when the read has ended, and this keeps at most one
FIFO-empty cycle in a row at 100 MHz into 133.33 MHz. A word that arrives at a
full FIFO is dropped and sets ``fifo_overflow``, which can't happen in steady
state.

The baseline estimate has 14 bits (8 integer and 6 fraction bits). It starts
from the zone's initial offset and moves once per word by the sum over both
samples of ``((x << 6) - estimate) >>> baseline_shift``. Its integer part is
subtracted from each sample and the result is saturated to 8 bits. The shift
rounds down, so the estimate settles about 2\ :sup:`(baseline_shift - 7)` LSB
below the mean, and the zone presets fit their levels and AGC targets behind
the loop to absorb that offset.

The AGC works on windows of ADC words. Over each window it sums
``target - |x|`` for both samples of every word, where ``|x|`` is the
baseline-corrected magnitude. At the window's last word a 24-bit unsigned
accumulator, saturating at both ends, moves by ``(sum << 16) >>>
step_shift``, and the gain code is bits 23:16. The hold words that follow are
not summed, and then the next window starts. A read, and a capture soft
reset, start with a hold, because the VGA keeps the code of the read before
until the initial code has travelled round. The accumulator starts from the
zone's initial gain code. A higher code is more gain, and 64 codes are 6 dB at
the external VGA. Record word 26 gives the window and hold lengths. With a
window length of 0 the AGC runs release 1.0's sign loop instead, which moves
the accumulator once per word by the sum of ``sign(target - |x|)`` of both
samples (sign(0) is 0), each worth ``2**(16 - step_shift)`` units.

A read starts in an acquisition phase. Its first ADC words, as many as record
word 25 gives, are compared against that word's target and stepped by its step
shift, and every later word takes the target and step shift of word 22. Window
positions run on across the change. A count of 0 leaves out the acquisition
phase.

The gain code travels a round trip before it acts. The chip tolerates up to
12 ADC words (120 ns) from the gain code's arrival at the ``vga_gain`` port
register to the first ADC word converted at the new gain. This covers the wait
for the falling edge of dec_clk, the output pad, the board, the VGA's settling
and the ADC's pipeline. Inside the chip an ADC word reaches the accumulator
within 8 words (input register, FIFO write and pointer synchronizer, the pop's
wait for a second word, read register, baseline, compare and accumulator).
The hold must be at least the sum, 20 words, and the presets use 22. A sign
loop on every word with a round trip of this length hunts by about 20 codes
at a step shift of 0, which is why release 1.1 uses windows.

The zone presets, fitted by the reference model, set each window to a whole
number of 12-bit preamble periods of at least 48 words (48 to 58), so that the
sum of a window does not depend on where in the pattern it starts. The
preamble's magnitudes crowd at the 4T peaks and near zero, so few lie near
their median and a sign loop acquires slowly and noisily, while the sum of
``target - |x|`` follows the gain error linearly. The acquisition target is
the preamble's mean magnitude (31 to 33), its step shift gives a loop gain of
at most 0.8 a window, and it lasts a hold and three windows (232 to 262
words). Tracking
uses the data's mean magnitude (34 to 36) and a step shift 5 larger, a loop
gain of about 0.025 a window and a time constant of about 3,000 words.

The window sum is 19 bits signed and the shifted step 37 bits before the
accumulator saturates. A read gate rise and a capture soft reset clear the sum
and start a hold, and a restart wins over a window's end in the same cycle. A
falling read gate holds the position and the sum until the next restart. A
window that spans the change from acquisition to tracking sums each word's
error against its own phase's target and moves by the tracking shift. Words
22, 25 and 26 are meant to change between reads. A datapath soft reset does
not touch the AGC.

Timing recovery
---------------

The NCO accumulates the phase in input samples, 24 bits with 22 fraction bits.
The phase starts at 0 at each read start and datapath soft reset.
The step used for each bit is the zone's nominal step plus the loop's frequency
word, clamped to 1.0..2.0 samples per bit (200 to 100 Mb/s). Because the step
never exceeds 2.0, every input pair gives one or two bit-rate samples. A zone
whose nominal step lies at either end of the range leaves the loop no room on
that side, so the zone plan keeps inside it (see Zones).

The interpolator is a 4-point cubic Lagrange filter in Farrow form on the input
sample stream. It gives zero, one or two samples per cycle, each with its own
lane valid (lane 0 earlier, and lane 1 is never valid alone). Its output
register is the start of the timing loop.

The timing detector is Mueller-Muller on consecutive valid equalized samples,
``e_k = y_k * d_(k-1) - y_(k-1) * d_k``, where ``d`` is the slicer's tentative
level. The loop filter scales the error by 2\ :sup:`12` into units of the
step's LSB (2\ :sup:`-22` samples) and is a PI filter. The integral part,
``freq += (e << 12) >>> ki_shift``, is a 24-bit signed frequency word that
saturates and is added to the nominal step. The proportional part,
``(e << 12) >>> kp_shift``, clamped to less than one input sample, is added
once to the NCO phase. The phase after that kick is held between -1 and 2
samples, so every input pair still gives at least one bit sample. The
frequency word starts at 0 whenever the loop filter restarts and holds while
``timing_loop_enable`` is 0.

The loop restarts at a read start and while a datapath soft reset is active.
A restart clears the NCO phase, the interpolator, the timing detector, the loop
filter and the hang-up detector. While a capture soft reset is active in READ,
the timing detector, the loop filter and the hang-up detector restart, and the
NCO and the interpolator run on. The words that this reset drops move the
sampling phase by an arbitrary part of a bit, and on data too the loop can then
settle half a bit off unless the hang-up detector tests again.

On the 2T 2T 4T 4T preamble the Mueller-Muller detector has a second stable
point near half a bit, in some zones at any gain. There the 4T runs are
sampled between their ideal levels and the slicer takes L2 and L6 (about one
decision in three), while at the right phase these levels do not occur on the
preamble, and L3 and L5 nearly vanish at half a bit. At the right phase a
third of the decisions are L3 or L5, on the preamble and on data, and also
with the gain 15% off. A hang-up detector counts the L2 or L6 decisions and
the L3 or L5 decisions of both lanes in blocks of ``2**block_shift`` bit
samples, for ``blocks`` blocks that start after ``start`` bit samples counted
from the loop's restart (record word 27). A block closes on the cycle whose
valid lanes bring its count to the block size or beyond. When a block holds
more than ``threshold`` L2 or L6 decisions and at most ``inner_limit`` L3 or
L5 decisions, the sampling phase moves by half a bit at the next loop filter
update, and the block after such a move is not judged. The presets test 8
blocks of 64 samples with a threshold of 16 and an inner limit of 12, starting
at the bit sample that the AGC acquisition's last word holds (270 to 458), so
the tests end before bit 970 of the preamble. The second condition keeps the
detector from moving a correct lock on data, for example after a soft reset in
the middle of a sector. The detector adds nothing to the loop's latency.

The move is half the zone's nominal step (``step_nominal[23:1]``) and does not
pass through the clamp of the proportional kick. The loop filter hands it to
the NCO with the kick of the same update, and the NCO applies it in the
direction that keeps the kicked first position inside the hold window of -1
to 2 samples. With ``p`` the NCO phase before the update, ``k`` the clamped
proportional kick and ``h`` the half step, the first position is ``p + k + h``
when that is below 2.0 samples, and ``p + k - h`` otherwise. Both directions
reach the same sampling point modulo one bit, which is all that matters on
the preamble. The hold of the first position still applies, and it can cut a
move short only where ``|k|`` exceeds ``h``. Otherwise lane 0's position in
that update lies ``h`` ahead of or behind ``p + k`` to within 1/64 of a sample
(one LSB of the interpolator's lane fraction), and a test of the move must
hold it to that tolerance. The NCO forms both sums side by side, and the move
adds no cycle to the timing loop. Release 1.1 adds the half step before the
kick clamp, where the clamp and the hold can cut a move short.

At the close of every tested block the detector stores that block's verdict
in FALSE_LOCK (HANGUP bit 4), also for the block that is skipped after a move,
which never moves the phase itself. It is set when the block holds more than
``threshold`` L2 or L6 decisions and at most ``inner_limit`` L3 or L5
decisions, and cleared when it does not. After the tests end, FALSE_LOCK
tells whether the false-lock pattern was still present in the read's last
block. When a move is followed by a block, that is whether the move cured the
false lock. A move made in the read's last block is followed by no block, so
it stays untested and FALSE_LOCK reads 1. FALSE_LOCK reads 0 until a block of
the read has closed. Release 1.2 leaves FALSE_LOCK unchanged on the skipped
block, so there it is 1 exactly when the last judged block moved, and release
1.1 has no FALSE_LOCK bit.

DONE (HANGUP bit 5) tells you that the detector's judging of the read has
ended. It is set in the first cycle in which the timing loop is active, the
start point (``start`` bit samples) has been passed and no test is left
(``tests >= blocks``), and it stays set until the hang-up detector restarts. In a zone
whose preset has ``blocks = 0`` it is set as soon as the start point is
passed. While DONE is 0, the move count and FALSE_LOCK are partial results.
With ``loop_enable`` low the detector tests no block, and DONE stays 0 for
the whole read. Releases 1.1 and 1.2 have no DONE bit.

A skipped block is counted and closed like any other, so ``blocks`` counts
the skipped blocks too, and its decision counts run as usual. For example,
with ``blocks = 2`` and a move in the first block, the second block is
skipped, FALSE_LOCK takes its verdict at its close and DONE is set one
cycle later. HANGUP then reads 0x0021 when the move cured the false lock, and
0x0031 when it did not. The same 0x0031 is read when the first block was
clean and the second moved, so FALSE_LOCK set with a nonzero move count
means only that no cure was seen.

FALSE_LOCK and DONE are cleared together with the move count, by ``rst_n``
and at every restart of the loop. ``spi_cs_n`` and a capture soft reset
outside READ leave all three unchanged. Release 1.3 makes both bits from the
spare cells of release 1.2 by a metal-only change (see the release notes).

Equalizer
---------

The FIR has two lanes and ``TAPS`` taps of 8 bits with 6 fraction bits. The main
tap is ``MAIN = TAPS - 3``, so two taps lie ahead of it. Tap 0 multiplies the
oldest sample of the window ``x(k-MAIN) .. x(k+2)``, and::

    y(k) = saturate8( (sum over i of tap(i) * x(k - MAIN + i)) >>> 6 )

The window shifts by zero, one or two samples per cycle with the lane valids,
and the products and the sum are separate pipeline stages. The slicer picks the
nearest of the nine target levels L0..L8 (the lower index on a tie) and returns
each equalized sample with its level and its timing tag to the timing unit.

The target level of bit ``k`` follows from the five NRZ bits around it (1 is a
mark)::

    index(k) = b(k-2) + 2 b(k-1) + 2 b(k) + 2 b(k+1) + b(k+2)

and the ideal sample is ``L[index(k)]``. The nominal levels are -96, -72, -48,
-24, 0, 24, 48, 72 and 96.

Equalized samples are grouped into full pairs after the slicer. Pair ``n`` holds
samples ``2n`` and ``2n+1``, counted from the first sample after a read start
or a datapath soft reset, and one pair is one trellis step. The equalizer input
samples are grouped into pairs in the same order and written into a 512-pair
circular delay line (D0 and D1, address bit 8 selects the macro) at address
``n mod 512``.

Adaptation uses the final decisions. Each final pair carries its step number
``final_step`` (mod 512), and that number addresses the delay line, so the
pairing of decisions and samples does not depend on the decision latency, which
varies with the bit rate and with FIFO-empty cycles (0.7125 steps per cycle at
190 Mb/s). When final pair ``m`` arrives the equalizer reads delay-line pair
``m`` and starts an update for lane 0 of pair ``m-1``, whose sample window and
level index (bits of pairs ``m-2`` to ``m``) are then complete. Every final pair
with a complete window starts an update, also while a block is sent at one
pair per cycle. The
replica filter computes ``y`` for that sample, the error is
``e = y - L[index]``, and every tap except ``MAIN+1`` moves by the following,
where ``x(i)`` is the sample that tap ``i`` multiplies and ``round`` takes
halves away from zero::

    accumulator(i) -= sign(e) * round(x(i) / 2**mu_shift)

An error of either sign moves a tap by the same amount, so the rounding does
not bias the taps. A ``mu_shift`` above 7 acts as 7, because at 8 or more every
sample would round to 0.

The update is pipelined, and its result reaches the accumulators when the
third final pair after its own is read from the delay line. So ``y`` of the
update that final pair ``m`` starts uses the taps that the updates of final
pairs up to ``m-3`` have left, and misses the two updates before it. This does
not depend on how the final pairs are spaced in time. Up to three updates that
still wait when READ ends are not applied.

The accumulators have 16 bits (tap value times 256), saturate, and the tap is
the top 8 bits. Tap ``MAIN+1`` is never adapted and keeps its preset value. This
pins the filter's delay, so adaptation can't shift the equalizer's delay while
the NCO shifts the sampling phase the other way. Adaptation runs only in READ
with ``adapt_enable`` set.

The decision latency is below 512 steps. At step 1.0 or more, at most 1.5 bits
(0.75 steps) arrive per cycle. The oldest step of a block waits 255 steps for
the traceback that decodes it and about 96 more while that traceback runs (128
cycles). The newest step waits 128, then 96, and 96 more while the block is
sent. With the pipeline the latency stays below about 360 steps.

Detector
--------

The states are the ten 4-bit NRZ histories that hold no isolated 010 or 101.
They are numbered by their value with the oldest bit as MSB:

=====  ======  =========================
State  Bits    Predecessors (radix 4)
=====  ======  =========================
0      0000    0, 5, 7
1      0001    0, 5, 7
2      0011    0, 5, 7
3      0110    1, 6
4      0111    1, 6
5      1000    3, 8
6      1001    3, 8
7      1100    2, 4, 9
8      1110    2, 4, 9
9      1111    2, 4, 9
=====  ======  =========================

The state after step ``n`` holds bits ``b(2n) .. b(2n+3)``. A branch spans bits
``b(2n-2) .. b(2n+3)`` and so defines the ideal values of both samples of pair
``n``. For each sample and level the distance ``|y - L|`` is clipped at 63,
squared and divided by 16, which gives at most 248. The branch metric is the
sum over the pair's two samples, at most 496, and it is computed in a pipeline
ahead of the add-compare-select together with the differences between a
state's branch metrics. Each state has two or three predecessors, so the
recursion holds one adder per candidate, comparators that run beside the
adders and a 3:1 select, and it closes in one cycle. A candidate wins only
when it is strictly smaller, so ties go to the predecessor listed last.

Path metrics use modulo arithmetic, so no normalization sits in the loop.
Every state reaches every other in three steps, so the spread stays below
3 x 496 = 1,488 (11 bits), and the metrics have 13 bits. All metrics start at
0. The best state is the one with the smallest metric, the highest-numbered on
a tie.

Each step writes a 20-bit decision word. Bits ``[2s+1:2s]`` hold the two
bits that state ``s``'s chosen predecessor drops, which are its two oldest
bits (bit 1 the older).
Step ``n`` goes to survivor bank ``n mod 4`` at address ``(n div 4) mod 256``
on port A. Every T = 128 steps a traceback starts from the best state at the
newest step already written, converges over C = 128 steps and decodes the 128
steps before them. It reads two consecutive steps per cycle on port B, which lie
in two different banks, so it takes 128 cycles. A read never meets the address
being written in the same cycle, because the traceback starts only on steps
whose write was issued in an earlier cycle and reads no further than about 400
steps behind the newest write in a 1,024-step memory.

The decoded block goes backward into one half of a two-half reorder buffer and
is sent forward in time, one step (two bits) per cycle, as ``final_valid``,
``final_bits`` (bit 0 earlier) and ``final_step``. The traceback's bits for
step ``n`` are ``b(2n)`` and ``b(2n+1)``, the two oldest bits of the state
after step ``n``. The packer puts the bits into bytes, earliest bit in bit 7.

When a read ends, a last traceback from the best state decodes every step still
held (128 to 255 steps), and the last byte is padded with zeros.

The ``dec_clk`` divider toggles on every ungated clk edge. The port registers
of ``dec_data``, ``dec_valid``, ``vga_gain`` and ``status`` update only on the
clk edge at which dec_clk falls, so data is centred on the rising edge of
dec_clk. The divider and the port registers are reset only by ``rst_n``.

Zones
=====

The drive reads 16 zones, from 103 Mb/s in zone 0 to 190 Mb/s in zone 15 in
steps of 5.8 Mb/s (zone ``z`` runs at 103 + 5.8 z Mb/s). Each zone has its own
preset record, fitted by the reference model. Zone 0 lies 3% above 100 Mb/s,
where the NCO clamps the step at 2.0, so that the loop can follow a disc that
runs slow. The clamp stays at 2.0 to hold the timing loop budget below, and the
largest frequency word of the envelope sweep, 0.0031 samples per bit in zone 0,
is far inside the 0.058 of room that the zone plan leaves.

Every zone must read a sector of a 1,024-bit preamble (the 2T 2T 4T 4T
acquisition pattern) and 2,048 data bits without a bit error anywhere within
this envelope:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Range
   * - Amplitude at the ADC, relative to nominal
     - 0.85 to 1.15
   * - DC offset
     - -10 to +10 LSB
   * - Bit rate offset
     - -500 to +500 ppm
   * - Start phase
     - any, 0 to 1 bit
   * - Noise
     - 1.0 LSB rms at nominal amplitude
   * - Data
     - d=1 runs of 2 to 8 bits, running digital sum within -10 to +10 bits,
       as a DC-free channel code gives

Bits are counted from 64 bits after the end of the preamble. ``make
check-envelope`` reads every zone at the 32 corners of the envelope (both ends
of amplitude, offset and bit rate offset, and start phases of 0, 0.25, 0.5 and
0.75 bit) with the reference model, and ``make check-envelope-fails`` shows it
failing on the presets of an earlier commit. Every read has the gain round
trip at its 12-word maximum. With release 1.1's presets every zone reads all
32 corners without error on the 40 seed sets of ``make
check-envelope-seeds``, which no fit or trial had read (0 of 20,480, run
r20), and also at amplitude 0.80, beyond the envelope (0 of 10,240). The
testbench reads four corners on the RTL with the same round trip: zone 15 in
the acquire case, and zones 0, 8 and 13 at amplitude 0.85, -10 LSB and
-500 ppm.

Timing loop budget
==================

The loop is counted per sample from the cycle in which the sample sits in the
interpolator output register to the NCO update that uses its error. It may
take at most 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - Stage
     - Cycles
   * - Wait for the two samples ahead of the main tap
     - up to 3
   * - FIR products
     - 1
   * - FIR sum
     - 1
   * - Slicer
     - 1
   * - Timing detector
     - 1
   * - Loop filter
     - 1
   * - NCO update
     - 1
   * - Reserve for a register that placement may need
     - 1
   * - Total
     - 10

The wait is worst at step 2.0 (100 Mb/s), where each input pair gives exactly
one bit sample. The zone plan stops at 103 Mb/s, but the bench reads zone 0
near that step. Sample ``k`` leaves the interpolator in cycle ``t``. The next
word may be one FIFO-empty cycle late, so ``k+1`` comes in cycle ``t+2``, and
the word after it in ``t+3``. At 100 MHz into 133.33 MHz the empty cycles come
every fourth cycle, and the reader's rule of two visible words keeps a word in
reserve, so the synchronizer's one-cycle uncertainty can't make two empty cycles
in a row or bring them closer than three cycles apart. At higher bit rates a
pair gives two samples more often and the wait is shorter. The wait does not
depend on ``TAPS``, because the main tap always has exactly two taps ahead of
it.

The timing unit stamps every interpolated sample with a 4-bit cycle count
(``timing_tag0``, ``timing_tag1``). The equalizer returns the tag with each
slicer output, and an assertion in ``rdc_timing`` fails when the NCO update
comes more than 10 cycles after the tag. It is active in every bench run.

The assertion measures the loop on a running input, whose only stops are the
single FIFO-empty cycles counted in the wait above. Every longer stop of the
input ends in a restart of the timing detector, at a read start or after a
soft reset in READ, and the detector skips its first three slicer cycles after
that restart. These cover every sample that waited in the FIR history through the
stop, so no NCO update carries the tag of such a sample.

Host
====

The host runs the register file, the zone loader and the BIST in the clk
domain, and the SPI frame logic on spi_sclk. Its states are:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - State
     - Entered
     - Left
   * - IDLE
     - after reset, or when the activity below ends
     - to READ when the synchronized read gate is high and the capture has
       settled, to LOAD on an accepted zone load, to BIST on an accepted BIST
       start
   * - READ
     - from IDLE, or when a deferred read gate is still high at the end of
       LOAD, DRAIN or BIST
     - to DRAIN when the synchronized read gate falls
   * - DRAIN
     - from READ
     - to IDLE when the detector reports ``detector_drained``, or at once on a
       datapath soft reset (the remaining bits are dropped)
   * - LOAD
     - from IDLE
     - to IDLE when the last record word is sent (at most 48 cycles)
   * - BIST
     - from IDLE
     - to IDLE when the March test ends (at most 2,600 cycles)

If the read gate rises and IDLE sees a zone load or BIST start in the same
cycle, the read starts and the command is refused. A read gate that rises
during LOAD, DRAIN or BIST is deferred. The read starts when that activity ends
if the read gate is still high, and the sticky ``read_deferred`` flag is set.

A read starts only when the capture holds no word of the read before. The
sequencer counts the cycles in which ``capture_enable`` is low and
``capture_busy`` is 0, and IDLE leaves for READ only after 15 of them in a row.
The capture's gate stays open until then. The count covers the words still in
flight when ``capture_enable`` falls, because the last of them is popped and
has left the baseline stage 11 cycles later at most:

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - Step after ``capture_enable`` falls
     - Cycles
   * - adc-side synchronizer (three adc_clk edges, one lost to it) and the
       last word's write (one more), 40 ns
     - 6
   * - Write pointer crossing, with one edge lost to the synchronizer
     - 2
   * - Pop, the FIFO's output register and the baseline's
     - 3

After a drain that ends normally the count is full long before the drain
ends, so the read starts one cycle after the synchronized gate. A drain that a
datapath soft reset ends leaves the count running, and so does a capture soft
reset, which clears the FIFO's read pointer a few cycles before the write
pointer's clear has crossed. A read whose gate then returns after the shortest
low time starts at most 26 cycles after its synchronized gate (11 cycles, the
15 of the count, and the cycle into READ, less the one cycle that the
synchronized gate takes to return after ``capture_enable`` fell). The write
pointer's clear takes the path of the table's first two steps, so it has
crossed at most 8 cycles after a capture soft reset is applied, and a read
whose gate rises during that wait starts within the same bound.
``read_deferred`` is not set by this wait.

In DRAIN the capture takes no more ADC words, the pipeline empties, and the
detector runs its last traceback and sends every remaining bit. It reports
``detector_drained`` once the capture, timing and equalizer have been empty for
32 cycles of DRAIN and its own output is sent. The drive must keep the read
gate low for at least the longest drain, or accept the delay:

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - Drain step after the read gate falls at the pad
     - Cycles
   * - Read-gate synchronizer
     - 3
   * - FIFO, timing and equalizer pipelines empty
     - 16
   * - Quiet window
     - 33
   * - Rest of the previous block's send
     - 70
   * - Last traceback of 255 steps at two a cycle, with its read pipeline
     - 133
   * - Send of 255 steps at one a cycle, with its handover
     - 258
   * - Packer, port register and ``status`` pin
     - 6
   * - Total
     - 519

The last traceback waits until the previous block has been sent, because a
traceback of more than 128 steps writes its newest steps into the half of the
reorder buffer that is being sent. It therefore starts no sooner than 263
cycles after that block's request. The rows are those of the longest drain, a read at step 1.0 that ends 127 steps
after a block request, which leaves 255 steps for the last traceback. At
0.75 steps a cycle, with the FIFO's last words at one a cycle, that request
comes no later than 141 cycles before the read gate falls. Each step after
the request adds 1.5 cycles of traceback and send and takes about 1.33 from
the wait, so lower bit rates drain sooner (509 cycles at 190 Mb/s, 494 at
103 Mb/s). The drain is specified as at most 533 cycles (4.0 us). With clk
at adc_clk's frequency the 127 steps arrive within 100 cycles, the wait grows
by 41 cycles, and the drain takes up to 560 cycles (5.6 us at 100 MHz).

A zone load reads record words from P0 and P1 in parallel, 16 reads for 32
words, and sends them on the preset bus one per cycle. The host opens the unit
clock gates two cycles before the first word. Units keep the words they own in
working registers, which only ``rst_n`` and the preset bus change. A WORK
register write uses the same bus, and in IDLE the host opens the unit clock
gates for it without entering LOAD, so the gates are open when the word lands.
Settings (levels, nominal step, loop shifts, AGC target and step) take effect
when written, and a tap's value is loaded into its adaptation accumulator as
well. The loop states (taps, frequency word, gain, baseline) restart from the
working registers at the next read start or soft reset of their unit. After
``rst_n`` the working registers hold a nominal 190 Mb/s zone, listed in the
interface specification.

The BIST runs March C- on all eight memories in parallel, in their functional
directions, at the core clock: (w0 up) (r0,w1 up) (r1,w0 up) (r0,w1 down)
(r1,w0 down) (r0 up), with all-zero and all-one words. The two-port memories
are written on port A and read on port B, and the single-port presets read and
write in separate cycles. Every memory shares one BIST address and operation per
cycle, so the test is 10 x 256 = 2,560 operations, one per cycle. With the
command's synchronizer, the gate opening and the last read's three-cycle check
it takes at most 2,600 cycles (19.5 us). The BIST drives each memory through
its wrapper's input registers and compares the wrapper's registered read data,
so the paths from the logic into each memory and back are tested at speed, as
in FRoC 2.0: Automatic BRAM and Logic Testing to Enable Dynamic Voltage Scaling
for FPGA Applications (Abstract), which tests the logic connected to each
memory as well as its cells. The macros' own BIST pins and the unused port-A
read and port-B write enables are tied inactive. The test leaves every memory
at zero, so ``presets_valid`` is cleared when the BIST starts.

Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Clock
     - Source
     - Period
     - Used by
   * - clk
     - pad ``clk``, north
     - 7.5 ns
     - capture read side, timing, equalizer, detector, host, BIST
   * - adc_clk
     - pad ``adc_clk``, west, through ``rdc_clock_mux``
     - 10 ns
     - capture input registers and FIFO write side
   * - spi_sclk
     - pad ``spi_sclk``, south, through ``rdc_clock_mux``
     - 40 ns
     - SPI frame logic
   * - dec_clk
     - clk divided by 2, pad ``dec_clk``, east
     - 15 ns
     - forwarded with the decision bus

The three input clocks are asynchronous to each other. ADC words cross by the
FIFO. SPI words cross by a held word and a toggle through a two-stage
synchronizer, without acknowledge, because the next word can't end sooner than
33 spi_sclk periods (1.32 us) later. ``read_gate``, ``rst_n`` and the capture's
gate enable cross through two-stage synchronizers. Every crossing is bounded by
one core period (7.5 ns) of set_max_delay.

The root gates ``u_gate_capture``, ``u_gate_timing``, ``u_gate_equalizer``,
``u_gate_detector`` and ``u_gate_bist`` are ``sg13g2_slgcp_1`` cells in
``rdc_clock_gate``. Their enables are ``unit_clock_enable[4:0]`` from the host.
Bits 0 to 3 are 1 in READ, DRAIN, LOAD and BIST and for a unit whose soft reset
is active, bit 0 also while the datapath soft reset is active, and bit 4 only in
BIST. The host, the synchronizers and the detector's output branch run on
ungated clk. The capture gates its own adc_clk
(``u_gate_adc``) with a two-stage synchronized copy of ``capture_enable``, and
keeps that gate open while its own soft reset is active. While ``rst_n`` is
asserted every gate is open, and the gates take their state at the first clk
edge after the reset ends. The registers behind them then see clock edges
during reset, so a reset that starts without an edge (power-up in a two-state
simulation) still clears them.

Idle behaviour
--------------

In idle the read gate is low, the clocks run and no load, drain or test is
active. The five root gates and the adc_clk gate are closed, and no SRAM is
enabled except the preset memory that an SPI preset access addresses, for one
cycle. Only the host, the synchronizers and the output branch keep their clock.
dec_clk keeps running, ``vga_gain`` holds the last gain code, and ``status``
follows its selected signal. About 450 of the 4,500 flops stay clocked, and
none of their data switches. On the final layout of sign-off run r18 idle
standard-cell power is 3.62 mW against 49.65 mW in the sustained read, 7.3%
(``make check-power``). The limit is 15%.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Logic
     - rst_n
     - capture soft reset
     - datapath soft reset
     - spi_cs_n high
   * - Host registers, state, held SPI words and toggles
     - cleared
     - no
     - no
     - no
   * - SPI frame logic (bit count, shift register, spi_miso)
     - cleared
     - no
     - no
     - cleared
   * - Capture, adc side (input registers, write pointer)
     - cleared
     - cleared
     - no
     - no
   * - Capture, clk side (read pointer, AGC, baseline)
     - cleared
     - cleared
     - no
     - no
   * - Timing loop and hang-up detector
     - cleared
     - restarted in READ
     - cleared
     - no
   * - Equalizer, detector, step count
     - cleared
     - no
     - cleared
     - no
   * - Working registers
     - cleared
     - no
     - no
     - no
   * - dec_clk divider and port registers
     - cleared
     - no
     - no
     - no
   * - SRAM contents
     - kept
     - kept
     - kept
     - kept

``rst_n`` asserts asynchronously everywhere. It is released through
``rdc_reset_sync`` in clk (``core_rst_n``, two flops) and in adc_clk (inside the
capture). The SPI frame logic has no synchronizer, because spi_sclk runs only
during frames. It is cleared asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high, and a pad reset that ends inside a frame keeps it clear
until spi_cs_n next rises. ``rst_n`` resets CONTROL, so it also ends both soft
resets.

The soft resets are CONTROL bits 0 and 1, level-sensitive. The capture soft
reset returns AGC and baseline to the zone's initial values and clears both FIFO
pointers and the adc-side input registers, and in READ it restarts the timing
detector, the loop filter and the hang-up detector (see Timing recovery). The datapath soft reset returns the taps to their
working values and clears the timing loop, the equalizer and the
detector (metrics, step count, traceback, reorder buffer, packer), but not the
divider or the port registers. Data of a memory read issued before the reset is
discarded. While a soft reset is active the unit takes no transfer, and its
clock gate is held open so the synchronous reset acts. The capture's gate is
also held open while the datapath soft reset is active and until the capture
has settled (see Host), so that the words of a read whose drain the reset ended
are popped and dropped. The next read starts only after that, so none reaches
it. Both soft resets together act as each alone, and their
order of release is free. A datapath soft reset in READ leaves the read running.
The capture's words are dropped until it ends, and step 0 is the first pair
after it.

A soft reset of either kind in READ loses the bits of the words it drops. The
bits that follow are right from 1,088 bits after the reset ends, the same count
as after a read start with a 1,024-bit preamble, because the loop filter and the
hang-up detector restart and the detector tests again.

Each reset must last long enough for every clock, pipeline and handshake it
clears:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Reset
     - Minimum
     - Derivation
   * - rst_n
     - 100 ns
     - It acts asynchronously within the pad and reset-tree delay (under 5 ns,
       estimate). 100 ns also spans 13 clk and 10 adc_clk periods, far more
       than any two-flop synchronizer needs to be seen at 0.
   * - capture soft reset
     - 5 clk and 4 adc_clk cycles (80 ns), with adc_clk running
     - one clk cycle from CONTROL to the unit, three adc_clk cycles through the
       adc-side synchronizer, one adc_clk cycle to clear the write side, three
       clk cycles for the cleared write pointer to cross back, one clk cycle
       for both sides to agree the FIFO is empty
   * - datapath soft reset
     - 20 clk cycles (150 ns)
     - one cycle from CONTROL to the units, two for the held-open gates to pass
       the clock, two for a memory read in flight in a wrapper to return, and
       one to clear the stage that takes it. When the reset ends a drain, the
       capture needs one cycle from CONTROL, four (three adc_clk cycles) for
       the last ADC word to reach the FIFO after ``capture_enable`` falls,
       three for its write pointer to cross, eight pops, two to clear its
       output registers and one for its gate to close, 19 in all. The gate
       stays open for these pops after a shorter reset too, until the capture
       has settled (see Host)
   * - spi_cs_n high
     - 40 ns (one spi_sclk period)
     - the asynchronous clear of the frame logic needs a few ns. The held word
       and toggle are outside its reach, and the clk side applies a write
       within six clk cycles, long before the next frame's edge 7.

A soft reset is set and cleared by two SPI writes, which lie at least 33
spi_sclk periods (1.32 us) apart, so its minimum is always met. No port takes a
transfer while the logic behind it is in reset: the capture takes no ADC word,
``dec_valid`` stays 0 after the byte already in the port register, and the SPI
frame logic takes no bit.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 30 40

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Timed paths
   * - func
     - 0
     - 0
     - clk 7.5, adc_clk 10, spi_sclk 40, dec_clk 15 ns
     - function, with the BIST select held inactive
   * - bist
     - 0
     - 0
     - as func
     - memory test paths at 7.5 ns, with the BIST select held active
   * - shift
     - 1
     - 1
     - clk at 40 ns drives every domain, dec_clk 80 ns
     - scan shift
   * - capture
     - 1
     - 0
     - clk at 40 ns drives every domain, dec_clk 80 ns
     - scan capture, including the paths between the functional domains, with
       none of the functional crossing exceptions

In test mode the clock muxes replace adc_clk and spi_sclk with clk, the reset
synchronizers are bypassed so ``rst_n`` controls every register, and the clock
gates are opened by their test pin. Scan capture is therefore a single-clock
design at 40 ns, and the crossings that func bounds by set_max_delay become
ordinary paths. func, bist and shift are the modes of the locked sign-off
limits. capture is a mode of the project's own, with its own SDC, in the
sign-off configuration beside them.

The four scan chains are balanced to within one flop, stitched by placement
order after a first global placement, and no chain ends on a synchronizer's
first stage. The SRAMs are not on the chains. The BIST covers them.

Pins
====

Every signal goes through a kit pad, and the board loads each output with
10 pF. Each output uses the weakest kit driver that keeps its setup at least
0.8 ns positive at the slow corner, to limit the pad ring's switching noise.
From release 1.4 that is ``sg13g2_IOPadOut16mA`` for ``dec_clk`` and the 18
outputs timed against it, whose delay into 10 pF is about 4.4 ns at the slow
corner, and ``sg13g2_IOPadOut4mA`` for ``scan_out`` and ``spi_miso``, which
are timed against 40 ns clocks (about 8.6 ns). Earlier releases use
``sg13g2_IOPadOut30mA`` on every output. Each pad's Liberty capacitance limit
(2.6, 2.1 and 0.66 pF at the slow corner for the 30, 16 and 4 mA cells) is
below the board load, so its pad pins are listed as macro pins held to their
tables' range, which reaches 30, 15 and 10 pF. The pin table with budgets is
in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Side
     - Signal pins
     - Signal
     - Core supply
     - I/O supply
     - Pads
   * - West
     - adc_clk, adc_data[15:0]
     - 17
     - 2
     - 0
     - 19
   * - East
     - dec_clk, dec_data[7:0], dec_valid, scan_out[3:0]
     - 14
     - 2
     - 4
     - 20
   * - North
     - clk, rst_n, read_gate, vga_gain[7:0]
     - 11
     - 4
     - 2
     - 17
   * - South
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, status, test_mode, scan_en,
       scan_in[3:0]
     - 11
     - 2
     - 2
     - 15

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area
   * - Standard cells, about 31,000 with about 4,500 scan flops (estimate)
     - 0.580 mm2
   * - S0..S3, 2P 256x32, 702.83 x 136.97 um
     - 0.385 mm2
   * - D0, D1, 2P 256x16, 419.95 x 136.97 um
     - 0.115 mm2
   * - P0, P1, 1P 256x32, 416.64 x 118.78 um
     - 0.099 mm2
   * - Total placed
     - 1.179 mm2
   * - Core at 52% utilization
     - 2.267 mm2, 1,506 um square

The cell estimate takes the scan flops at 69 um2 (``sg13g2_sdfrbp_1``) and the
rest at about 10 um2. The first synthesis at ``TAPS`` = 5 gave 0.455 mm2 of
standard cells, which with the memories sizes the core at 52% to 1,424.16 by
1,425.06 um (run r02). With the AGC acquisition phase synthesis gives
0.458 mm2, and the core is 1,426.08 by 1,428.84 um (run r15). Placement, scan,
the clock tree and repair bring the final utilization to about 58% (runs r11,
r14 and r15). The core is recomputed from
the synthesized area, and the core and die grow if the cell area does.

The SRAMs keep their kit orientation or its mirror, so their Metal4 supply pins
run upright and Metal5 straps cross them. Every memory has its pins on one long
edge, and that edge faces the logic that uses it. Each macro has a 10 um halo
(estimate) for its straps and pin access.

- The survivor memories fill the east part of the core (703 um wide) as two
  facing pairs, S0 over S1 at the top and S2 over S3 at the bottom. Each pair
  faces a channel of about 60 um (estimate) that holds both wrappers'
  registers and the widened Metal5 straps. The two pairs take about 670 um of
  the core's height, and the add-compare-select, traceback, reorder buffer and
  packer sit in the 830 um between them, next to the east pads.
- The delay memories form a facing pair in the north-west (420 um wide, about
  314 um high with a 40 um channel, estimate), above the equalizer. The preset
  memories form a facing pair in the south-west (417 um by about 278 um, with
  the same channel), beside the host.
- The capture sits on the west edge at the ADC pads, with the timing recovery
  east of it and the equalizer in the middle.
- The north pads enter through the 383 um gap between the delay pair and S0,
  and the clk pad and its trunk sit in that gap. The host sits in the south gap
  between the preset pair and S3, at the SPI pads.
- Each forwarded-clock port register sits beside its pad. From release 1.4 a
  chain of delay cells at the core edge lies between each of them and its
  pad: about 2.05 ns on ``dec_clk`` and, on the 18 data outputs, slots spread
  over about 1.85 ns at the fast corner, interleaved in ring order so that
  neighbours launch about 0.9 ns apart. The chains exist only in the layout.

Die outline
-----------

The die is set by the pad ring, not by the core. The figures of the ring come
from the SG13G2 Layout Rules (Rev. 0.4), from the kit's seal ring generator
(the ``sealring`` cell of the kit's device library) and from the kit's pad and
bond pad cells.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - Source
   * - Pad cell, every ``sg13g2_IOPad*``
     - 80 x 180 um
     - I/O cell library
   * - Corner cell
     - 180 x 180 um
     - I/O cell library
   * - Bond pad, outside the pad cell
     - 70 x 70 um, with its passivation opening 2.135 um inside the TopMetal2
     - ``bondpad_70x70``
   * - Die edge to the inner edge of the seal ring
     - 36.4 um (25 um edge box, 4.2 um passivation ring, 3 um space, 4.2 um
       metal ring)
     - seal ring generator, and Seal.a (3.5 um), Seal.e (4.2 um) and Seal.f in
       Layout Rules 6.10 Sealring
   * - Pad opening to the seal ring
     - 7.5 um
     - Pad.d in Layout Rules 6.9 Pad Dimensions (Pad.dR recommends 25 um for
       wedge bonding)
   * - Die edge to the bond pad (seal ring offset)
     - 36.4 + 7.5 - 2.135 = 41.765 um, taken as 42 um
     - the three rows above
   * - Depth of the pad ring
     - 42 + 70 + 180 = 292 um
     -
   * - Pad pitch
     - 80 um, with a 1 um I/O filler beside every supply pad and at every
       corner
     - Cnt.b and TV2.b in Layout Rules 5.14 and 5.24, see below
   * - Space between bond pads at 80 um
     - 10 um of TopMetal2, 14.3 um between openings
     - TM2.bR (5 um) in Layout Rules 5.25, Pad.bR (8.4 um) in 6.9
   * - Core ring
     - 29 um (4 um offset, two 10 um rings 5 um apart)
     - power grid settings
   * - Least gap from the core to the pads
     - 29 + 5 = 34 um
     - TM2.bR between the ring's TopMetal2 and any other wide TopMetal2

The seal ring offset runs from the die edge to the outer edge of the bond pads.
The openings keep the 7.5 um minimum of Pad.d, which is the smallest legal
figure and suits ball bonding. If your assembly uses wedge bonding, the rules
recommend 25 um (Pad.dR). That needs a seal ring offset of 59.5 um
(``sealring_offset`` in the flow settings) and gives a die of 2,228 um. Note
that the kit's DRC deck checks neither rule, so
``make check-floorplan`` holds the offset in the DEF and ``make
check-seal-clearance`` measures the openings in the final GDS, 7.735 um from
the seal ring (run r15). Seal.b asks 4.9 um from the seal ring to any active
area, and the nearest active area, in the pad cells, lies 81.6 um from it
(run r15).

Pads are placed at their own width and abut where both are signal pads. Some
supply pads break the kit's rules where they abut. A DRC run on abutted pad
pairs found contact and TopVia2 spacing faults (Cnt.b, TV2.b) where IOVdd abuts
IOVss and where Vdd abuts Vdd, and none with a 1 um filler
(``sg13g2_Filler200``) between them or where signal pads abut (``make
pad-pairs``, run r14). The sign-off's DRC does not count markers inside the
kit's cells, so it can't see such a fault in the ring. Every supply pad
therefore keeps a 1 um filler to each neighbour. Every side keeps 1 um to its
corners as well, because only one edge of the corner cell was tried. The east
side carries 20 pads with nine such gaps, 1,609 um, and it is the longest side,
so the die is::

    1,609 + 2 x 292 = 2,193 um square, 4.809 mm2

against the goal of at most 5.198 mm2. From the core alone the die would be
1,428.84 + 2 x (34 + 292) = 2,081 um, so the core sits centered in the ring,
90 um from the nearest pad (run r15). The other sides have spare ring length
(240 um north, 403 um south, 85 um west), which is shared evenly among their
gaps. Every side keeps its pads in the order of the pin table, and the east
side can't lose a pad without moving a pin to another side, so the east side
sets the die while the pin table stands.

Power grid
==========

The grid has a core ring on TopMetal1 and TopMetal2, Metal1 followpins,
horizontal Metal5 straps, vertical TopMetal1 straps and horizontal TopMetal2
straps. Signals route on Metal1 to Metal5 only. The Metal5 straps in the
survivor channels are widened for the derated current limit, and the channel
height includes their tracks. Five core VDD and five VSS pads feed the ring,
at least one of each per side.

Peak load is the sustained read with adaptation and both loops on. At 1.25
times its power the static drop must stay within 2% of the supply per rail.
Drop scales with current, so at the workload's own power, which the sign-off
simulates from the testbench's activity, the limit is 2% / 1.25 = 1.6% per
rail. The chip is one level, so the whole 1.6% belongs to the core grid. The
drop between the regulator and the pads is the board's and is not in this
figure (see the integration notes).

Every core supply wire and via must carry at most half its LEF DC current
limit at 1.25 times the workload's current, which is 0.4 times the LEF limit at
the workload's current:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - LEF DC limit
     - Half (at 1.25x)
     - At workload current
   * - Metal1 (mA/um)
     - 1
     - 0.5
     - 0.4
   * - Metal2 to Metal5 (mA/um)
     - 2
     - 1.0
     - 0.8
   * - TopMetal1 (mA/um)
     - 15
     - 7.5
     - 6.0
   * - TopMetal2 (mA/um)
     - 16
     - 8.0
     - 6.4
   * - Via1 to Via4 (LEF value)
     - 0.4
     - 0.2
     - 0.16
   * - TopVia1 (LEF value)
     - 1.4
     - 0.7
     - 0.56
   * - TopVia2 (LEF value)
     - 10
     - 5.0
     - 4.0

The starting strap sizes are Metal5 1.6 um at 50 um pitch, TopMetal1 and
TopMetal2 6 um at 100 um pitch, and 10 um rings (all estimates). They are set
from the first grid analysis, where the Metal5 straps beside the survivor
strips are the ones expected to need width.

Clock tree
==========

The clk pad drives a trunk routed at twice the minimum wire width to the root
clock gates near the core centre, to meet the service-life rule for the trunk.
The ungated branches (host, synchronizers, output branch) leave the trunk
before the root gates. The insertion delay from the clk pad to every register
and SRAM clock pin is at most 3.5 ns at the slow corner. The decision-bus
budget needs this, because the 5% derate applies to the parts of the tree that
the divider and the port registers don't share, and the port registers' clock
arrivals lie within 0.15 ns of the divider's. adc_clk and spi_sclk get their own
trees after their muxes.

Sign-off and project checks
===========================

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in every mode at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets
and port-register skew, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, DRC and LVS. Its limits are the
specification's: the level ``holmium_rdc``, its clocks, the modes func, bist
and shift, the port names above, 1.6% IR drop and the throughput goal.

The project's own scripts check the rest:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Script
     - Checks
   * - ``make check-loop-latency``
     - the timing unit with the equalizer at 190 and 110 Mb/s, every sample's
       loop latency at most 10 cycles, and the largest seen
   * - ``make check-start-states``
     - the long read on the RTL from 200 random start states of every
       register and memory word, with no bit in error from any of them
   * - ``make check-read-phases``
     - the workload, acquire and long reads on the RTL with the read gate and
       ADC stream delayed by 0 to 59.5 ns in 0.5 ns steps, two 30 ns cycles of
       clk and adc_clk, with no bit in error at any delay
   * - ``make check-clock-insertion``
     - insertion at most 3.5 ns at slow, port-register arrivals within 0.15 ns
       of the divider's
   * - ``make check-trunk-width``
     - the routed clk trunk at least twice minimum width from pad to root gates
   * - ``scripts/check_em.py``
     - every core supply wire and via within the derated limits above
   * - ``scripts/check_power.py``
     - idle and read power from the testbench's activity, idle at most 15% of
       the read's
   * - ``make check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design and the flow's settings
   * - ``make check-scan-shift``
     - a shift simulation through every chain on the final netlist
   * - ``make check-x-reset``
     - a four-state simulation in which no control output is unknown after
       reset
   * - ``make check-bist-netlist``
     - the memory BIST over SPI on the final netlist
   * - ``make bench-crossings``
     - the twelve bench runs with two checks bound into the host: the held
       SPI read word does not change from its write in clk to its load at
       edge 15, which comes at least 40 ns later, and no spi_sclk edge reaches
       the frame logic while spi_cs_n is high or near its changes

The testbench's workload run reads at 190 Mb/s, prints ``FIGURE
bits_per_cycle`` and gives the activity for power. The capacity run reads once
more with clk slowed to the ADC period, so that one step arrives every cycle
and each traceback request comes in the last cycle of the traceback before it.
The detector must take every request at once to decode that read without an
error. The bench runs and what covers each known hazard are listed in the
design review.
