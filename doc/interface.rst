=====================
Holmium-RDC interface
=====================

This is everything the chip shows at its pins and in its registers. You
program it over SPI, load a zone's preset record into the working registers,
and raise ``read_gate`` for each sector. The chip takes ADC words while the
read gate is high and sends the detected bits on ``dec_data`` with
``dec_valid`` and the forwarded ``dec_clk``. When the read gate falls, it sends
the rest of the sector and returns to idle.

Pins
====

Budgets are at the pins. Every output drives a 10 pF board load, and every
signal goes through a kit pad (inputs ``sg13g2_IOPadIn``, outputs never
three-state). From release 1.4 the outputs timed against ``dec_clk`` and
``dec_clk`` itself use ``sg13g2_IOPadOut16mA``, and ``scan_out[3:0]`` and
``spi_miso`` use ``sg13g2_IOPadOut4mA``. Earlier releases use
``sg13g2_IOPadOut30mA`` on every output.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 18 54

   * - Port
     - Dir
     - Side
     - Clock
     - Budget
   * - clk
     - in
     - N
     - 7.5 ns
     - core clock, 133.33 MHz, rising edges used
   * - rst_n
     - in
     - N
     - none
     - asynchronous, active low, at least 100 ns low
   * - read_gate
     - in
     - N
     - none
     - asynchronous, high and low each at least 3 clk periods (22.5 ns) to
       be seen
   * - vga_gain[7:0]
     - out
     - N
     - dec_clk
     - valid 6.0 ns before and 1.0 ns after the rising edge of dec_clk
   * - adc_clk
     - in
     - W
     - 10 ns
     - ADC clock, 100 MHz
   * - adc_data[15:0]
     - in
     - W
     - adc_clk
     - changes 1.0 ns at the earliest and 4.5 ns at the latest after the
       rising edge of adc_clk
   * - dec_clk
     - out
     - E
     - 15 ns
     - clk divided by 2, forwarded
   * - dec_data[7:0], dec_valid
     - out
     - E
     - dec_clk
     - as vga_gain
   * - scan_out[3:0]
     - out
     - E
     - clk
     - shift only
   * - spi_sclk
     - in
     - S
     - 40 ns
     - SPI clock, 25 MHz at most, low between frames
   * - spi_cs_n, spi_mosi
     - in
     - S
     - spi_sclk
     - change 0 ns at the earliest and 18 ns at the latest after a rising
       edge of spi_sclk
   * - spi_miso
     - out
     - S
     - spi_sclk
     - valid 18 ns before and 0 ns after the next rising edge of spi_sclk
   * - status
     - out
     - S
     - dec_clk
     - as vga_gain
   * - test_mode
     - in
     - S
     - none
     - static, 0 in function and BIST
   * - scan_en
     - in
     - S
     - clk
     - 0 in function and BIST, 1 in scan shift
   * - scan_in[3:0]
     - in
     - S
     - clk
     - shift only

Samples and gain
================

Each rising edge of adc_clk carries two signed two's complement samples:
``adc_data[7:0]`` is the earlier and ``adc_data[15:8]`` the later. The chip
takes ADC words only in a read (``read_active``). ``vga_gain`` is an unsigned
gain code. A higher code asks for more gain, and 64 codes are 6 dB (the VGA's
amplitude factor is ``2 ** ((gain_code - 128) / 64)``). The code moves to the
zone's initial gain when a read starts and then follows the AGC.

Decision bus
============

``dec_clk`` is clk divided by two. The port registers of ``dec_data``,
``dec_valid``, ``vga_gain`` and ``status`` update on the clk edge at which
dec_clk falls, so each value is held for one whole dec_clk period and is
centred on the rising edge of dec_clk, where you sample it. In release 1.4
``dec_clk`` leaves its pad about 2 ns later at the fast corner than in
earlier releases, and the 18 outputs timed against it leave spread over
about 1.7 ns, so that they do not all switch at one instant. The budgets
above are unchanged, and the integration notes give the arrivals. ``dec_clk`` runs
whenever clk runs and ``rst_n`` is high, in idle, in every state and through
the soft resets.

The bits of a read leave in time order, eight per byte, with the earliest bit
in ``dec_data[7]``. A byte is valid in each dec_clk period in which
``dec_valid`` is 1. There is no flow control, so you must take every valid
byte. After every byte at least one dec_clk period has ``dec_valid`` at 0, so
at most every other period carries a byte, and at 190 Mb/s about 36% do. The
last byte of a read is padded with zeros in its low bits. The detector sends
at most two bits per clk cycle, so only that padded byte can wait one extra
period for its turn. The first bits of a read are decided while the loops are
still acquiring. Every byte of a read has left before the chip returns to
idle, so ``dec_valid`` stays 0 between reads. The latency from an ADC word to
its bits is about 4 us at 190 Mb/s (estimate).

SPI
===

The SPI port is a 32-bit frame in mode 0. ``spi_sclk`` is low while
``spi_cs_n`` changes. The chip samples ``spi_mosi`` on each rising edge of
``spi_sclk``, most significant bit first, and changes ``spi_miso`` after the
rising edge, so you sample ``spi_miso`` on the next rising edge. Both the
controller's ``spi_mosi`` and the chip's ``spi_miso`` therefore change after
rising edges (see the pin budgets). ``spi_miso`` is always driven, so the chip
needs its own MISO line or an external buffer on a shared bus.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Frame bits
     - Contents
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data, or the read data shifted out on ``spi_miso``

Rising edges of ``spi_sclk`` are counted from 0 at the first bit, so edge
``j`` samples frame bit ``31 - j``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - before 0
     - ``spi_cs_n`` falls at least 22 ns before edge 0, with bit 31 on
       ``spi_mosi``
   * - 7
     - the command byte is complete, and a read request is taken
   * - 7 to 15
     - the chip samples the addressed register at one clk edge within
       6 clk cycles after edge 7, or within 8 for PRESET_DATA_LO and
       PRESET_DATA_HI, which read a preset memory first
   * - 15 + j (j = 0..15)
     - ``spi_miso`` changes to read bit ``15 - j`` and holds it until after
       edge ``16 + j``, where you sample it
   * - 31
     - a write is taken (all 32 bits held), and is applied within 6 clk
       cycles
   * - after 31
     - ``spi_miso`` returns to 0, and ``spi_cs_n`` may rise at once

Between frames ``spi_sclk`` stays low. It must not rise while ``spi_cs_n`` is
high, and ``spi_cs_n`` must change no sooner than 20 ns (half the fastest
period) after a rising edge, so that no edge reaches the frame logic while chip
select clears it or near its release.

Outside edges 15 to 31, and while ``spi_cs_n`` is high, ``spi_miso`` is 0. In a
write frame it stays 0. A frame that ends before edge 31 writes nothing, and
bits after the 32nd are ignored. ``spi_cs_n`` must stay high for at least one
spi_sclk period (40 ns) between frames, so a write is taken at most every 33
periods (1.32 us). Only one frame is ever open, and frames are applied in
order. A read returns a value that includes every write of the frames before
it, because the earlier write is applied within 6 clk cycles of its edge 31 and
the read samples no earlier than 8 spi_sclk periods later.

In test mode (``test_mode`` = 1) ``clk`` replaces ``spi_sclk`` and the frame
logic is cleared by ``rst_n`` alone, so ``spi_cs_n`` does not end a frame. Only
one frame is taken after each pad reset there.

Registers
=========

Registers have 16 bits and 7-bit addresses. RO is read only, RW read and
write, WO write only (reads 0), W1S write 1 to start (self-clearing, reads 0)
and W1C write 1 to clear. Reserved bits read 0 and ignore writes. Addresses not
listed read 0 and ignore writes, as do writes to RO registers.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4852
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x003C
     - soft resets, loop enables, status select
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - state and sticky flags
   * - 0x03
     - COMMAND
     - W1S
     - 0x0000
     - zone load and BIST start
   * - 0x04
     - ZONE
     - RW
     - 0x0000
     - [3:0] zone number for the next zone load
   * - 0x05
     - PRESET_ADDR
     - RW
     - 0x0000
     - [8:0] preset word address, ``zone * 32 + word``. It increments after
       each PRESET_DATA_LO write and wraps from 511 to 0.
   * - 0x06
     - PRESET_DATA_LO
     - RW
     - none
     - write: stores {PRESET_DATA_HI, data} to the preset word at
       PRESET_ADDR. Read: bits 15:0 of that word.
   * - 0x07
     - PRESET_DATA_HI
     - RW
     - 0x0000
     - write: staging for bits 31:16 of PRESET_DATA_LO and WORK writes. Read:
       bits 31:16 of the preset word at PRESET_ADDR.
   * - 0x08
     - BIST_RESULT
     - RO
     - 0x0000
     - [7:0] fail per memory: bits 0 to 3 S0 to S3, 4 and 5 D0 and D1, 6 and
       7 P0 and P1
   * - 0x09
     - GAIN
     - RO
     - 0x0080
     - [7:0] current gain code
   * - 0x0A
     - BASELINE
     - RO
     - 0x0000
     - [7:0] current baseline offset, integer part, signed
   * - 0x0B
     - FREQUENCY
     - RO
     - 0x0000
     - [15:0] top 16 bits of the 24-bit frequency integrator, signed, LSB
       2\ :sup:`-14` input samples per bit
   * - 0x0C
     - HANGUP
     - RO
     - 0x0000
     - [3:0] half-bit moves of the hang-up detector since it restarted,
       saturating at 15. [4] FALSE_LOCK, the verdict of the read's
       last closed block, the block skipped after a move included. It is set
       at the block's close when the block held more than ``threshold`` L2 or
       L6 decisions and at most ``inner_limit`` L3 or L5 decisions, and
       cleared otherwise. [5] DONE, set once the timing loop is active, the
       start point has passed and no test is left, and held until the
       detector restarts. ``rst_n``, a read start, a datapath soft reset and a capture
       soft reset in READ clear all three fields, and ``spi_cs_n`` and a
       capture soft reset outside READ leave them. Release 1.2 leaves bit 4 on
       a skipped block and has no bit 5, and release 1.1 has neither (both
       read 0).
   * - 0x10 to 0x1A
     - TAP0 to TAP10
     - RO
     - 0x0040 for the main tap, else 0x0000
     - current tap ``i``, sign-extended to 16 bits, 0 for ``i >= TAPS``
   * - 0x20 to 0x3F
     - WORK0 to WORK31
     - WO
     - none
     - writes {PRESET_DATA_HI, data} to record word 0 to 31 of the working
       registers

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 28 10 52

   * - Bit
     - Field
     - Reset
     - Effect
   * - 0
     - capture_soft_reset
     - 0
     - holds the capture in reset while 1
   * - 1
     - datapath_soft_reset
     - 0
     - holds timing, equalizer and detector in reset while 1
   * - 2
     - adapt_enable
     - 1
     - LMS adaptation in READ
   * - 3
     - agc_enable
     - 1
     - AGC loop runs, else the gain code holds
   * - 4
     - baseline_enable
     - 1
     - baseline loop runs, else the estimate holds and is still subtracted
   * - 5
     - timing_loop_enable
     - 1
     - timing loop runs, else the NCO uses the nominal step
   * - 11:8
     - status_select
     - 0
     - signal on the ``status`` pin

STATUS
------

Sticky flags (*) are set by their event and cleared by writing 1 to the bit.
An event in the same cycle as the clear wins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - read_active
     - state READ
   * - 1
     - drain_active
     - state DRAIN
   * - 2
     - load_busy
     - state LOAD (a zone load)
   * - 3
     - bist_busy
     - state BIST
   * - 4
     - bist_done
     - the last BIST has ended; cleared by the next BIST start
   * - 5
     - bist_fail
     - OR of BIST_RESULT[7:0]
   * - 6
     - presets_valid
     - a complete preset image has been written since the last BIST or reset
   * - 7
     - load_refused*
     - a zone load was refused
   * - 8
     - bist_refused*
     - a BIST start was refused
   * - 9
     - fifo_overflow*
     - an ADC word was dropped at a full FIFO
   * - 10
     - read_deferred*
     - a read gate rise waited for a load, drain or BIST to end
   * - 11
     - access_refused*
     - a preset or WORK access was refused

COMMAND
-------

Bit 0 (zone_load) loads the record of the zone in ZONE into the working
registers. It is accepted only in IDLE with ``presets_valid`` set, shows
``load_busy`` for at most 48 clk cycles, and is otherwise refused and sets
``load_refused``. Bit 1 (bist_start) starts the memory BIST. It is accepted
only in IDLE, and is otherwise refused and sets ``bist_refused``. A write with
both bits set is taken as a zone load, and the BIST start is refused.

Status select
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - status_select
     - ``status`` pin
   * - 0
     - read_active
   * - 1
     - bist_done
   * - 2
     - bist_fail
   * - 3
     - presets_valid
   * - 4
     - load_busy
   * - 5
     - drain_active
   * - 6
     - read_deferred
   * - 7
     - fifo_overflow
   * - 8 to 15
     - 0

Presets
=======

The preset memories hold 16 zone records of 32 words of 32 bits. Word ``word``
of zone ``zone`` is at preset address ``zone * 32 + word``. Words 0 to 15 are
in P0 at ``zone * 16 + word``, and words 16 to 31 are in P1 at
``zone * 16 + word - 16``. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - Word
     - Contents
     - Format
     - Reset
   * - 0 to 10
     - tap 0 to 10, [7:0]
     - signed, 6 fraction bits (64 is 1.0). Tap 0 multiplies the oldest
       sample, the main tap is ``TAPS - 3``, and taps at ``TAPS`` or above
       are ignored
     - 64 for the main tap, else 0
   * - 11 to 19
     - target level L0 to L8, [7:0]
     - signed sample units
     - -96 to 96 in steps of 24
   * - 20
     - NCO nominal step, [23:0]
     - unsigned, 22 fraction bits, input samples per bit, 0x400000 (1.0,
       200 Mb/s) to 0x800000 (2.0, 100 Mb/s)
     - 0x435E51 (190 Mb/s)
   * - 21
     - timing loop: [4:0] kp_shift, [12:8] ki_shift
     - unsigned shifts of the scaled timing error
     - 7, 15
   * - 22
     - AGC: [7:0] target amplitude, [11:8] step shift, [23:16] initial gain
       code
     - unsigned
     - 64, 8, 128
   * - 23
     - baseline: [3:0] shift, [15:8] initial offset
     - shift unsigned, offset signed sample units
     - 8, 0
   * - 24
     - LMS: [3:0] mu_shift
     - unsigned. 8 to 15 act as 7
     - 7
   * - 25
     - AGC acquisition: [7:0] target amplitude, [11:8] step shift, [27:16]
       length in ADC words
     - unsigned. A length of 0 leaves out the acquisition phase
     - 64, 8, 0
   * - 26
     - AGC window: [7:0] window length, [15:8] hold length, both in ADC
       words
     - unsigned. A window length of 0 runs the sign loop on every word
       from the read's first word, and the hold length then has no effect
     - 0, 0
   * - 27
     - hang-up detector: [7:0] threshold, [11:8] block shift, [15:12]
       blocks, [27:16] start in bit samples, [31:28] inner limit
     - unsigned. 0 blocks turns the detector off
     - 16, 6, 0, 0, 0
   * - 28 to 31
     - reserved
     - 0
     - 0

A step outside 1.0 to 2.0 is not supported, and the step used is clamped to
that range. The zone plan runs from 0x7C4598 (103 Mb/s, zone 0) to 0x435E51
(190 Mb/s, zone 15), which leaves the loop room for a disc that runs slow in
zone 0. Tap ``TAPS - 2`` (the tap after the main tap) is never adapted and
keeps its preset value.

The AGC acquisition phase restarts at each rise of the read gate and at each
capture soft reset, which also reload the initial gain code. A falling read
gate stops its count, and with the adc_clk reset alone the count waits for
the next ADC word. Word 25 reaches the AGC through a zone load or a WORK25
write, never from a preset memory write alone. Its length must not exceed
the preamble's ADC words at +500 ppm less the read gate's delay after the
preamble starts (538 words for a 1,024-bit preamble at 190 Mb/s with the
read gate at its start). AGC targets above 127 are not
supported, because a saturated sample never exceeds 128. With a window
length above 0 the hold length must be at least the gain round trip that
the board gives plus 8 ADC words (see the specification's Capture section).
The hang-up detector takes L2, L3, L5 and L6 from words 13, 14, 16 and
17.

``presets_valid`` is 0 after reset and is cleared when a BIST starts. It is set
by the PRESET_DATA_LO write to address 511 that completes a sequence. A
PRESET_ADDR write of 0 starts the sequence, and PRESET_DATA_LO writes continue
it as the address increments. ``rst_n`` also starts a sequence at address 0.
A PRESET_ADDR write of any value other than 0 or the current address, or a
BIST start, ends it. Later single-word writes leave ``presets_valid`` set.

A zone load reads the 32 words and sends them to the units' working registers.
A WORK write sends one word the same way, with the unit clocks opened for it
but without entering LOAD, so ``load_busy`` stays 0. After reset the working registers
hold the values in the Reset column, a nominal 190 Mb/s zone. Levels, the
nominal step, the loop shifts and the AGC target and step take effect when
written, and a written tap is loaded into the equalizer at once. The taps, the
initial gain and the initial offset are loaded into the loops again when the
next read starts or a soft reset of their unit ends.

BIST
====

Writing 1 to COMMAND bit 1 in IDLE runs March C- on all eight memories, which
takes at most 2,600 clk cycles (19.5 us) from edge 31 of the frame.
``bist_busy`` is 1 while it runs. At the end ``bist_done`` is 1, BIST_RESULT
holds a fail bit for each memory and ``bist_fail`` is their OR. BIST_RESULT and
``bist_done`` are cleared by the next BIST start. The test leaves every memory
at zero and ``presets_valid`` at 0, so you must write the preset image again
before a zone load.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Read gate rises during LOAD, DRAIN or BIST
     - The read is deferred and ``read_deferred`` is set. It starts when the
       activity ends if the read gate is still high, otherwise not at all. The
       longest waits are 48 clk cycles for a load, 533 cycles (4.0 us) for a
       drain from the fall of the read gate, and 2,600 cycles (19.5 us) for
       the BIST. Keep the read gate low for at least 4.0 us between sectors to
       avoid a deferral.
   * - Read gate rises within 26 clk cycles of a datapath soft reset ending
       a drain, or of a capture soft reset being applied
     - The read starts once the capture holds no word of the read before, up
       to 25 clk cycles (0.19 us) later than it would otherwise.
       ``read_deferred`` is not set by this wait. If the read gate falls again
       before then, no read starts.
   * - Read gate rise and a zone load or BIST start reaching IDLE in the
       same clk cycle
     - The read starts, and the zone load or BIST start is refused and
       flagged.
   * - Zone load or BIST start during READ or DRAIN
     - Refused, ``load_refused`` or ``bist_refused`` set, nothing else
       changes.
   * - Zone load during BIST or LOAD, BIST start during BIST or LOAD
     - Refused and flagged as above.
   * - Zone load with ``presets_valid`` at 0
     - Refused, ``load_refused`` set.
   * - PRESET_DATA_LO or PRESET_DATA_HI read or write during BIST
     - Refused: no effect, reads return 0, PRESET_ADDR does not increment,
       ``access_refused`` set. PRESET_ADDR itself stays writable.
   * - WORK write during BIST
     - Refused, ``access_refused`` set.
   * - WORK write during a zone load
     - Can't occur. The load ends within 48 clk cycles (0.36 us) of the
       COMMAND write being applied, and the next frame's write is applied at
       least 1.32 us later. If it did occur it would be refused and flagged.
   * - PRESET_DATA_LO write while a load reads the presets
     - Can't occur, for the same reason. Loads run only from IDLE, and SPI
       writes are applied in frame order, so a load reads the presets as they
       were before any later write.
   * - WORK write during READ or DRAIN
     - Accepted. It takes effect as for any working register write.
   * - Two SPI frames in flight
     - Can't occur. One frame is open at a time, and each write is applied
       before the next frame can take a read or a write.
   * - STATUS flag set and cleared in the same cycle
     - The flag stays set.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Port
     - rst_n low
     - After rst_n
     - Capture soft reset
     - Datapath soft reset
   * - adc_data
     - ignored
     - taken only in READ
     - ignored
     - taken in READ, then dropped
   * - dec_clk
     - 0
     - first rise at the third clk edge after rst_n rises at the pad (the
       fourth if the release meets an edge)
     - runs
     - runs
   * - dec_data, dec_valid
     - 0
     - 0 until a read's first byte
     - unchanged
     - a byte already in the port register completes, then ``dec_valid``
       is 0
   * - vga_gain
     - 0
     - 128 from the first port update until a read starts
     - the zone's initial gain code
     - unchanged
   * - status
     - 0
     - follows status_select
     - follows status_select
     - follows status_select
   * - read_gate
     - ignored
     - seen after its synchronizer
     - a read may start, the capture takes part when the reset ends. Just
       after the reset is applied, the read start waits for the capture (see
       Where requests meet)
     - a read may start, the datapath takes part when the reset ends. After
       a drain that the reset ended, the read start waits for the capture (see
       Where requests meet)
   * - SPI
     - no bit taken, ``spi_miso`` 0
     - a frame open at release is ignored until ``spi_cs_n`` rises
     - unaffected
     - unaffected

The chip takes a read gate that is high when ``rst_n`` rises and starts a read
with the reset working values, so keep ``read_gate`` low until the disc's zone
is loaded. A soft reset lasts from the SPI write that sets its CONTROL bit to
the write that clears it. The capture soft reset needs adc_clk running. A
datapath soft reset during DRAIN ends the drain at once, and the bits not yet
sent are dropped, together with the read's ADC words still in the chip. A read
gate that rises soon after starts its read only once those words are gone. A soft
reset of either kind in READ restarts the timing loop's detector, filter and
hang-up tests, and you lose the bits of
the ADC words that it drops. The specification's Resets section gives the bit
from which the output is right again.
