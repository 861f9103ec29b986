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
at 3.3 V (3.0 V to 3.6 V). The ring has 71 pads on a die of about 2,050 um
square, which is recomputed from the first synthesis.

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

``make views`` writes the hand-off views into ``build/holmium_rdc/views/``
from the final layout database in about 20 seconds. It needs only the final
stage, that is ``holmium_rdc.odb`` and the GDS beside it, and it refuses a GDS
that is older than the database. Two builds from the same database are equal
byte for byte. The LEF and the three Liberty files are also kept in ``views/``
in the repository, and every whole sign-off run compares them with the rebuilt
ones, so after a change of the layout you run ``make update-views`` and commit
the result. The committed views were built from the final layout of run r11
(commit 1c4e540), and ``make check-views`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - View
     - File
     - How it is made
     - What is checked
   * - GDS
     - ``holmium_rdc.gds``
     - the flow's final GDS with seal ring and fill, copied
     - DRC and LVS of the sign-off (run r11)
   * - LEF
     - ``holmium_rdc.lef``
     - the router's abstract of the die, 2,280 um square, with 57 pins on the
       71 bond pads (TopMetal2) and every layer in use blocked over the die
     - size equal to the die, each bond pad exactly one pin shape on its own
       net, a blockage inside the seal ring on Metal1 to TopMetal2
   * - Liberty
     - ``holmium_rdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - a timing model of the chip, written in a session that holds only that
       corner's libraries, from the func constraints and that corner's SPEF
     - slack at ten ports against the flat timing of the corner, and the
       sign-off's comparison with the committed copy
   * - Netlist
     - ``holmium_rdc.v``, ``holmium_rdc_pg.v``
     - the final netlist, without and with supply connections
     - equal, apart from its header line, to the final stage's netlist, on
       which the netlist simulations run
   * - SPEF
     - ``holmium_rdc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one extraction of the routed wires with the kit's rules and the
       technology LEF's via resistances, with capacitance scaled by 1.12, 1
       and 0.88 as at sign-off
     - read by the flat timing of the view check
   * - SDC
     - ``holmium_rdc_func.sdc``, ``_bist``, ``_shift``, ``_capture``
     - each mode's constraints read on the final database and written out
       again by the timer, with the clocks propagated
     - read by OpenSTA with the netlist and the slow SPEF

The SDC files are written out rather than copied, because the files in
``constraints/`` source one another by relative path and find the memory test
select with a Tcl query. The written files hold plain SDC on ports and on one
register pin, and they describe the routed netlist, so their clocks are
propagated. OpenSTA read the func SDC with the netlist and the slow SPEF and
found the router's worst slack (0.72 ns setup, 0.35 ns hold).

Timing models
-------------

Load one corner's model at a time. The model's arcs hold no on-chip derate,
so set the 5% early and late derates on cells and nets of
``constraints/electrical.sdc`` at the board too. Without them the forwarded
outputs read 0.5 to 0.7 ns too much slack at the slow corner. The model leaves
out the exceptions that end at ports, so take the hold multicycle of the
forwarded outputs and the false path to ``scan_out`` from the func SDC.

A model can't hold the credit for the clock path that the launch and the
forwarded clock share, so ``dec_data``, ``dec_valid``, ``status`` and
``vga_gain`` read 0.08 to 0.22 ns less slack than the flat timing at the slow
corner. The setup arcs of the inputs hold their pad path without the derate
and read 18 to 22 ps more slack. ``make check-views`` allows 0.03 ns between
the model and the flat timing without the shared-path credit. The figures
below are from that check on the r11 layout (commit 845fc14), in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port, check
     - Flat
     - Flat without credit
     - Model
   * - slow
     - ``dec_valid``, setup
     - 2.335
     - 2.176
     - 2.174
   * - slow
     - ``dec_valid``, hold
     - 3.851
     - 3.691
     - 3.683
   * - slow
     - ``adc_data[0]``, setup
     - 4.096
     - 4.096
     - 4.118
   * - slow
     - ``adc_data[0]``, hold
     - 0.744
     - 0.744
     - 0.744
   * - typ
     - ``dec_valid``, setup
     - 1.847
     - 1.737
     - 1.734
   * - fast
     - ``dec_valid``, setup
     - 1.516
     - 1.435
     - 1.434
   * - fast
     - ``adc_data[0]``, hold
     - 0.890
     - 0.890
     - 0.890

The views' parasitics come from the router's extraction, which gives about 4%
more wire capacitance than the sign-off's extraction at the same corner. The
flat port slacks of the views are therefore 35 to 150 ps below those of the
sign-off report (``dec_data[3]`` setup at the slow corner 2.224 ns against
2.294 ns, ``adc_data[3]`` 3.742 ns against 3.891 ns), and the models err on
the safe side of the signed-off timing.
