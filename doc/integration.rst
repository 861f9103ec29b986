=============================
Holmium-RDC integration notes
=============================

Holmium-RDC sits between the drive's ADC and its sector logic. You feed it the
ADC's 100 MHz clock and two samples per edge, a 133.33 MHz core clock and an
SPI port. It drives the VGA's gain code and returns the detected bits on an
8-bit bus with a forwarded clock. The pin budgets, the SPI frame and the
registers are in the interface specification.

Supplies and pads
=================

The core runs at 1.2 V (1.08 V to 1.32 V across the corners) and the I/O ring
at 3.3 V (3.0 V to 3.6 V). The ring has 71 pads on a die of 2,228 um square
(run r14), with 70 um bond pads.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Side
     - Signal
     - VDD, VSS
     - IOVDD, IOVSS
     - Pads
     - Signals
   * - West
     - 17
     - 1, 1
     - 0, 0
     - 19
     - ADC clock and data
   * - East
     - 14
     - 1, 1
     - 2, 2
     - 20
     - decision bus, dec_clk, scan out
   * - North
     - 11
     - 2, 2
     - 1, 1
     - 17
     - clk, rst_n, read_gate, vga_gain
   * - South
     - 11
     - 1, 1
     - 1, 1
     - 15
     - SPI, status, test and scan in

Connect every supply pad. The chip's own static drop is held to 1.6% per rail
at the workload's power, which is 2% at 1.25 times that power. The drop between
your regulator and the pads comes on top of it. If you need the nominal
voltage at the pads, raise the regulator's set point by the delivery path's
resistance times the peak current, as described in Robust Self-Calibrated
Dynamic Voltage Scaling in FPGAs with Thermal and IR-Drop Compensation
(Section III).

Board load
==========

Every output uses a 30 mA pad and is timed into 10 pF, which must cover the
trace and the receiver. The outputs are never three-state, and ``spi_miso`` is
driven even between frames, so give the chip its own MISO line or buffer it
onto a shared one. Route ``dec_clk`` with the same length as ``dec_data`` and
``dec_valid``, because board skew between them comes out of the receiver's
setup and hold window. ``vga_gain`` and ``status`` are timed against
``dec_clk`` too, so latch them with it, or accept that a code may be seen
mid-change if your VGA samples it on its own clock.

Clocks
======

clk, adc_clk and spi_sclk are asynchronous to each other, and no phase
relation is needed. Keep clk at 133.33 MHz and adc_clk at 100 MHz. The capture
FIFO and the timing-loop budget rely on clk lying between one and two times
adc_clk. spi_sclk may run at up to 25 MHz and may stop between frames.
``spi_mosi`` and ``spi_cs_n`` must settle within 18 ns after a rising edge of
spi_sclk. A controller that changes MOSI on the falling edge of a 50% clock
at 25 MHz misses this by 2 ns plus its own delay, so either launch on the
rising edge or slow spi_sclk. dec_clk is clk divided by two and runs whenever
clk runs and rst_n is high.

adc_clk may stop in idle, because the capture gates it there. It must run
during a read and during a capture soft reset. clk must run whenever you use
the SPI port.

Reset sequencing
================

1. Bring up both supplies with ``rst_n`` low, ``read_gate`` low and
   ``spi_cs_n`` high.
2. Start clk and adc_clk.
3. Hold ``rst_n`` low for at least 100 ns, then raise it.
4. Keep ``read_gate`` low until the disc's zone is loaded. The reset working
   values are a nominal 190 Mb/s zone, not a calibrated one.

A frame that is open when ``rst_n`` rises is ignored until ``spi_cs_n`` next
rises, so start the first frame after the release.

Programming sequence
====================

A frame is ``{write, address[6:0], 8'h00, data[15:0]}``. For example, writing
zone 3 into ZONE is 0x8400_0003, starting a zone load is 0x8300_0001, and
reading STATUS is 0x0200_0000 with the value returned in the last 16 bits.

1. Read ID (0x00) and check 0x4852.
2. Write the preset image. Write 0 to PRESET_ADDR, then for every word from
   address 0 to 511 write PRESET_DATA_HI with bits 31:16 (only when they
   differ from the previous word's) and PRESET_DATA_LO with bits 15:0. The
   address increments after each PRESET_DATA_LO write. Unused zones can hold
   zeros. The image takes at most 1,024 frames, about 1.35 ms at 25 MHz.
3. Read STATUS and check ``presets_valid`` (bit 6).
4. Write the zone number to ZONE and 1 to COMMAND bit 0. The load takes at
   most 48 clk cycles, less than one frame. Check that STATUS shows
   ``load_refused`` (bit 7) at 0.
5. Raise ``read_gate`` for the sector and take every byte with ``dec_valid``
   set. Lower ``read_gate`` at the end of the sector.
6. Keep ``read_gate`` low for at least 3.6 us while the chip sends the rest of
   the sector. A zone change between sectors needs two more frames (2.64 us)
   and the load, so allow about 6.5 us of gap for it.

For a 190 Mb/s zone the nominal step is 200/190 samples per bit, 0x435E51 in
record word 20 (PRESET_DATA_HI 0x0043, PRESET_DATA_LO 0x5E51). ``vga_gain``
moves to the zone's initial gain code when the read starts, so the VGA's
settling time counts against the sector's preamble. Write 1 to a STATUS flag
to clear it.

Idle power
==========

You don't need to do anything for idle power. When the read gate is low and
no load or BIST runs, the chip closes the clock gates of the capture, timing,
equalizer, detector and BIST and of the capture's adc_clk branch, and it
enables no memory. Only the host, the synchronizers and the output branch keep
their clock, so dec_clk runs and the registers stay readable. The limit for
idle standard-cell power is 15% of the sustained read's, and
``scripts/check_power.py`` reports both figures from the testbench's activity.

Scan and BIST
=============

For scan, hold ``test_mode`` at 1. The clock muxes then take clk for the
adc_clk and spi_sclk domains, the clock gates open and ``rst_n`` reaches every
register directly, so keep it high except in reset patterns. Shift with
``scan_en`` at 1 and clk at 25 MHz through the four chains, ``scan_in[3:0]``
on the south side to ``scan_out[3:0]`` on the east side. Each chain holds
1,070 or 1,071 flops in the final netlist. Capture with ``scan_en`` at 0 and
clk at 40 ns. In both, change every input between 2.5 and 10 ns after the clk
edge at its pad, and read the outputs from 10 ns before the next edge.
The SRAMs are not on the chains, so your pattern generator must treat the
wrappers' read-data registers as unknown after a capture.

For the memories, write 1 to COMMAND bit 1 in idle. The BIST runs March C- at
the core clock on all eight memories and ends within 19.5 us. Poll STATUS until
``bist_done`` (bit 4) is 1, or set status_select to 1 and watch the
``status`` pin, then read BIST_RESULT for the failing memory. The test leaves
the memories at zero and clears ``presets_valid``, so write the preset image
again afterwards.

Hand-off views
==============

The Makefile builds these views from a clean checkout (``make handoff``). The
README's results table states which sign-off checks they have passed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - the die with pad ring, seal ring and fill
   * - LEF
     - the die's abstract with its pad pins and blockages
   * - Liberty
     - the chip's pin timing at the slow, typical and fast corners
   * - Netlist
     - the final Verilog netlist with pads and stitched scan chains
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of each mode: func, bist, shift and capture
