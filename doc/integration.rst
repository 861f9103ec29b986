=============================
Holmium-RDC integration notes
=============================

Holmium-RDC sits between the drive's ADC and its sector logic. You feed it the
ADC's 100 MHz clock and two samples per edge, a 133.33 MHz core clock and an
SPI port. It drives the VGA's gain code and returns the detected bits on an
8-bit bus with a forwarded clock. The pin budgets, the SPI frame and the
registers are in the interface specification. Every figure below names the
sign-off run and commit that it comes from.

Supplies and pads
=================

The core runs at 1.2 V (1.08 V to 1.32 V across the corners) and the I/O ring
at 3.3 V (3.0 V to 3.6 V). The ring has 71 pads on a die of 2,193 um square
(run r15), with 70 um bond pads.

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

Pads and bond pads
------------------

Each pad cell has a 70 um bond pad outside it, toward the die edge, and the
bond pad carries the port. The table gives each bond pad's centre in the die's
coordinates, with the origin at the die's lower left corner. North and south
pads are numbered from west to east, east and west pads from south to north.

.. include:: figures/pins.rst

Supply current
--------------

Connect every supply pad, and size your regulators and package for the
worst-case current corner: the fast libraries at 1.32 V, with leakage at a
125 C junction. The static analysis feeds each core net at its five bond pads
with ideal sources, so the split below follows the on-chip grid alone. The
east pads, nearest the detector and the survivor memories, carry the largest
share, the west pads the next, and ``vdd_s0`` carries almost none. The
resistance of your package and board in each pad's path will move current
between pads, so size every core supply pad's path for the largest share in
the table at 1.25 times, not for the average.

.. include:: figures/worst_supply_pads.rst

Two estimates come on top of these core figures (see the power and supply
grid guide, Worst-case current corner). The leakage at 125 C adds up to
3.68 mW, 5.5% of the core current, and glitch power, which the analysis
leaves out, adds about 15%. With both, VDD draws about 60.5 mA in the read and
75.6 mA at 1.25 times (run r35). The typical corner's figures (1.2 V, 25 C)
are 45.1 mA and 56.4 mA in all.

The I/O supplies feed only the pad drivers. They carry each output's 10 pF
board load, which the analysis takes from the testbench's activity in the
sustained read (``make pads-io-supply``, run r38):

.. list-table:: I/O supply pads at 3.6 V, release 1.4, run r38
   :header-rows: 1

   * - Pad
     - Side
     - Read (mA)
     - At 1.25 times (mA)
   * - iovdd_e0
     - east
     - 3.28
     - 4.10
   * - iovdd_e1
     - east
     - 3.57
     - 4.46
   * - iovdd_n0
     - north
     - 0.13
     - 0.16
   * - iovdd_s0
     - south
     - 0.00
     - 0.00
   * - iovss_e0
     - east
     - 3.85
     - 4.82
   * - iovss_e1
     - east
     - 3.04
     - 3.80
   * - iovss_n0
     - north
     - 0.08
     - 0.10
   * - iovss_s0
     - south
     - 0.00
     - 0.00

The outputs draw 6.97 mA in all at 3.6 V (6.34 mA at 3.3 V), 2.75 mA of it
in ``dec_clk``, against 9.29 mA with release 1.3's 30 mA drivers. The split
between pads is the on-chip rails' alone, with every pad at one potential,
so the north and south pads show almost nothing. Your package's resistance
will move some current to them, so size every I/O supply pad's path for the
largest figure in the table.

Simultaneous switching
----------------------

The decision bus, ``dec_valid``, the gain code and ``status`` are loaded on
the clk edge at which ``dec_clk`` falls, so up to 19 outputs switch on one
core edge, and 23 in scan shift, where every port register shifts. From
release 1.4 they use 16 mA drivers, ``scan_out`` and ``spi_miso`` use 4 mA
drivers, and delay cells spread the 18 data launches over about 1.7 ns at the
fast corner (3.9 ns at the slow one) and move ``dec_clk`` about 2 ns later,
clear of the data's switching. The analysis assumes 5 nH of bond wire and
package lead on each supply pad, as for a wire-bonded plastic package. A
model of the whole pad ring at the fast corner, with each output's launch
from the timing report (``make pads-ring``, run r38), gives:

.. list-table::
   :header-rows: 1

   * - Outputs switching
     - IOVSS bounce, release 1.4
     - IOVDD dip, release 1.4
     - IOVSS bounce, release 1.3
   * - decision bus and ``dec_clk``
     - 0.22 V
     - 0.18 V
     - 0.59 V
   * - gain code
     - 0.20 V
     - 0.17 V
     - 0.49 V
   * - decision bus, gain code and ``status``
     - 0.37 V
     - 0.27 V
     - 1.15 V
   * - the same with ``spi_miso``, falling
     - 0.38 V
     - 0.08 V
     - 1.22 V
   * - scan shift
     - 0.41 V
     - 0.28 V
     - 1.44 V

The figures are the IOVSS rise above your ground and the IOVDD dip below
3.6 V, each the worse of the falling and the rising case. The ringing swings
about as far the other way, to -0.35 V on IOVSS. The ring's rails join every
pad, so the bounce is the same at all four IOVSS pads, whichever side
switches. It is set by the inductance of the supply pads' paths and by the
rate at which the drivers move charge, and decoupling on the board can't
help, because it sits outside that inductance. Release 1.4 misses the 0.33 V
limit by 0.04 V when the group falls together and by 0.08 V in scan shift.
The limit is met with 4 nH on each supply pad (0.303 V together, 0.328 V in
scan shift) and missed with 4.5 nH. The check on the decision
group alone behind its two east pairs with aligned launches (``make
pads-io-bounce``) gives 1.52 V and fails, because it does not see the
spread.

At your receivers, taken as LVCMOS 3.3 V inputs (VIL 0.8 V, VIH 2.0 V) driven
by LVCMOS outputs (0.4 V low, 2.4 V high), the same run gives:

.. list-table::
   :header-rows: 1

   * - Receiver
     - Release 1.4 at 5 nH
     - Worst margin
     - Release 1.3
   * - ``dec_clk``: monotonic edges, no return into the band
     - pass
     - 0.66 V
     - pass, 0.17 V
   * - forwarded outputs, 6 ns before to 1 ns after ``dec_clk`` rises
     - pass
     - 0.73 V
     - pass, 0.17 V
   * - quiet ``spi_miso``
     - pass
     - 0.63 V
     - fails, -0.21 V
   * - ``clk``, ``rst_n``, ``adc_clk``, ``spi_sclk`` (core-supplied inputs)
     - pass
     - 0.16 V (scan shift)
     - fails in scan shift, -0.10 V
   * - every input's receiver, its pad held at 0.4 V
     - pass, its output stays below mid-rail
     - 0.65 V
     - pass, 0.63 V

The input pads receive on the 1.2 V core supply, and their switching point is
0.56 V to 0.61 V across the corners, below the 0.8 V that an LVCMOS VIL
allows. Drive every input low to 0.4 V or less. The outputs swing from
-0.30 V to 3.83 V at their pads when the group switches, against -1.07 V and
4.33 V in release 1.3. Your signal traces' own inductance is not in the
model.

If your package gives more than 4 nH per supply pad, the bounce exceeds
0.33 V, while every receiver criterion above still passes at 5 nH. Release
1.3 needs at most 2 nH for its receivers and 0.5 nH for the bounce limit, so
use release 1.4 with a wire-bonded package.

The chip's own static drop is held to 1.6% per rail at the workload's power,
which is 2% at 1.25 times that power. The drop between your regulator and the
pads comes on top of it. If you need the nominal voltage at the pads, raise
the regulator's set point by the delivery path's resistance times the peak
current, as described in Robust Self-Calibrated Dynamic Voltage Scaling in
FPGAs with Thermal and IR-Drop Compensation (Section III). The power and
supply grid guide gives the drop on each rail and the power behind it.

Board load
==========

Every output is timed into 10 pF, which must cover the trace and the
receiver. In release 1.4 the outputs timed against ``dec_clk`` use 16 mA
pads and ``scan_out`` and ``spi_miso`` 4 mA pads, whose edge into 10 pF
takes up to 14 ns at the slow corner. Earlier releases use 30 mA pads on
every output. The outputs are never three-state, and ``spi_miso`` is
driven even between frames, so give the chip its own MISO line or buffer it
onto a shared one. Route ``dec_clk`` with the same length as ``dec_data`` and
``dec_valid``, because board skew between them comes out of the receiver's
setup and hold window. ``vga_gain`` and ``status`` are timed against
``dec_clk`` too, so latch them with it, or accept that a code may be seen
mid-change if your VGA samples it on its own clock.

Board timing
============

The constraints give every interface a window at the pins, counted from the
clock's edge at its own pad. An input may change anywhere inside its window
and must be stable outside it. An output is guaranteed valid for the time the
window states before and after the edge. The sign-off's slack is the margin by
which the layout beats that window at its worst mode and corner, so the
window the chip really delivers is wider by the slack, and an input may also
change up to the slack later or earlier than its window states.

.. include:: figures/timing_board.rst

The forwarded outputs change on the clk edge at which ``dec_clk`` falls, so
each value is centred on the rising edge of ``dec_clk``, where you sample it.
Their hold check is moved one clk period for that reason, and an assertion in
every simulation checks the update edge. ``rst_n`` and ``read_gate`` are
asynchronous. Each passes a two-stage synchronizer, and the constraints only
bound their paths to one core period, so they have no window at the pins.

.. include:: figures/timing_modes.rst

In release 1.4 the forwarded outputs leave their pins later and spread out,
and ``dec_clk`` about 2 ns later at the fast corner, so the windows above
are met with the margins in the table. The arrivals at the pins, after the
launching clk edge at the clk pad and with the 5% derates (``make
pads-arrivals``, run r38, and release 1.3 timed the same way), are:

.. list-table:: Output arrivals at the pins in func (ns, earliest to latest)
   :header-rows: 1

   * - Output
     - Corner
     - Release 1.4
     - Release 1.3
   * - ``dec_clk``
     - slow
     - 11.19 to 12.42
     - 6.72 to 7.47
   * - 18 outputs timed against ``dec_clk``
     - slow
     - 6.64 to 11.80
     - 6.13 to 7.09
   * - ``dec_clk``
     - fast
     - 4.80 to 5.33
     - 2.95 to 3.28
   * - 18 outputs timed against ``dec_clk``
     - fast
     - 2.66 to 5.09
     - 2.45 to 3.16

Each output's own arrival is in ``pad_arrivals.tsv`` of the build's
``io_ring`` folder. Both releases meet the same windows, so a receiver
that samples on ``dec_clk``'s rising edge needs no change.

Clocks
======

clk, adc_clk and spi_sclk are asynchronous to each other, and no phase
relation is needed. Run adc_clk at 100 MHz and clk at up to 133.33 MHz. clk
may run at one to two times adc_clk, both clocks' tolerances included,
because the capture FIFO and the timing-loop budget rely on that ratio. A
slower clk lengthens the drain after each sector, as the specification's Host
section gives. spi_sclk may run at up to 25 MHz and may stop between frames.
``spi_mosi`` and ``spi_cs_n`` must settle within 18 ns after a rising edge of
spi_sclk. A controller that changes MOSI on the falling edge of a 50% clock
at 25 MHz misses this by 2 ns plus its own delay, so either launch on the
rising edge or slow spi_sclk. dec_clk is clk divided by two and runs whenever
clk runs and rst_n is high.

adc_clk must run during a read and its drain, for 0.2 us after the drain
ends, and during a capture soft reset. At other times in idle it may stop,
because the capture has then closed its gate. clk must run whenever you use
the SPI port.

Start-up sequence
=================

1. Bring up both supplies with ``rst_n`` low, ``read_gate`` low,
   ``spi_cs_n`` high, and ``test_mode`` and ``scan_en`` low.
2. Start clk and adc_clk.
3. Hold ``rst_n`` low for at least 100 ns, then raise it. The reset acts
   asynchronously and is released through synchronizers in clk and
   adc_clk, as the Resets section of the specification describes.
4. Read ID and check 0x4852.
5. If you test the memories at start-up, run the BIST now (see Memory BIST
   below), because it leaves every memory at zero.
6. Write the preset image and load the disc's zone, as in the programming
   sequence below. Keep ``read_gate`` low until the zone is loaded, because
   the chip starts a read gate that is high with the reset working values, a
   nominal 190 Mb/s zone rather than a calibrated one.

A frame that is open when ``rst_n`` rises is ignored until ``spi_cs_n`` next
rises, so start the first frame after the release. The soft resets need no
step at start-up, because ``rst_n`` clears CONTROL. If you use one later, hold
it for at least the length that the specification's reset table gives, which
two SPI writes always exceed. The interface specification's table of resets at
the ports shows what every pin does during and after each reset.

Programming sequence
====================

A frame is ``{write, address[6:0], 8'h00, data[15:0]}``. For example, writing
zone 3 into ZONE is 0x8400_0003, starting a zone load is 0x8300_0001, and
reading STATUS is 0x0200_0000 with the value returned in the last 16 bits.

1. Read ID (0x00) and check 0x4852.
2. Write the preset image. ``make cases`` writes it from the reference model's
   fit into ``tests/cases/presets.hex``, with the bench cases. The file holds
   the sixteen zone records in address order, one 32-bit word a line in hex
   after a comment line. Write 0 to PRESET_ADDR, then for every word from
   address 0 to 511 write PRESET_DATA_HI with bits 31:16 (only when they differ
   from the previous word's) and PRESET_DATA_LO with bits 15:0. The address
   increments after each PRESET_DATA_LO write. Unused zones can hold zeros. The
   image takes at most 1,024 frames, about 1.35 ms at 25 MHz.
3. Read STATUS and check ``presets_valid`` (bit 6).
4. Write the zone number to ZONE and 1 to COMMAND bit 0. The load takes at
   most 48 clk cycles, less than one frame. Check that STATUS shows
   ``load_refused`` (bit 7) at 0.
5. Raise ``read_gate`` for the sector and take every byte with ``dec_valid``
   set. Lower ``read_gate`` at the end of the sector.
6. Keep ``read_gate`` low for at least 4.0 us while the chip sends the rest of
   the sector. A zone change between sectors needs two more frames (2.64 us)
   and the load, so allow about 7.0 us of gap for it.

For a 190 Mb/s zone the nominal step is 200/190 samples per bit, 0x435E51 in
record word 20 (PRESET_DATA_HI 0x0043, PRESET_DATA_LO 0x5E51). ``vga_gain``
moves to the zone's initial gain code when the read starts, so the VGA's
settling time counts against the sector's preamble. Write 1 to a STATUS flag
to clear it.

Raise ``read_gate`` at the preamble's start. The AGC's acquisition lasts a
hold and three windows (232 to 262 ADC words) and the hang-up detector's
blocks follow it, so in zone 15 the last block ends at bit 970 of the
1,024-bit preamble. A read gate up to 54 bits late keeps every block in the
preamble there. HANGUP (0x0C) reports how many half-bit moves the detector
made in the last read. From release 1.3 its bit 5 (DONE) is set once the
detector has no test left, and bit 4 (FALSE_LOCK) tells whether the read's
last closed block, the one skipped after a move included, still showed the
false-lock pattern. Wait for DONE before you take the move count and
FALSE_LOCK as final. A read that ends with FALSE_LOCK 1 and a nonzero move
count is not known to be locked right, so read the sector again. On release
1.2 there is no DONE bit, so read HANGUP after the sync mark, because the
tests end only near bit 970, and FALSE_LOCK there is 1 whenever the last
judged block moved.

Gain round trip
===============

The AGC tolerates up to 12 ADC words (120 ns) from the gain code's arrival at
the ``vga_gain`` port register to the first ADC word that the new gain
converts, settled to within half a code (0.05 dB). Inside that time the port
register waits up to two clk periods (15 ns) for the falling edge of
``dec_clk`` and the output pad takes about 5 ns, which leaves you 100 ns from
the ``vga_gain`` pins through the board, the VGA's settling and the ADC's
pipeline to the word at the ``adc_data`` pins. Inside the chip an ADC word
reaches the AGC in at most 8 more words. The zone presets hold the AGC for
22 words after each update, which covers both. A longer round trip needs a
longer hold (record word 26, bits 15:8) and a longer acquisition.

Spare cells
===========

Release 1.2 carries 31 groups of spare cells for later metal-only fixes,
310 cells in all (1% of the instances). Each group holds two ``sg13g2_inv_1``,
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1`` and one
``sg13g2_dfrbpq_1``, with every input tied low by two ``sg13g2_tielo`` cells
(eight pins each) and every output left open. The flip-flop's clock, reset and
data are tied too, so it is off the clock tree and the scan chains, and held
in reset.

.. list-table::
   :header-rows: 1

   * - Groups
     - Places
   * - 0 to 14
     - a 5 by 5 grid over the core at 10% to 90% of each side, without the
       points within 20 um of a memory
   * - 15 to 18
     - 25 um left, right, below and above the centre of the NCO's cells
   * - 19 to 22
     - the same around the loop filter
   * - 23 to 26
     - the same around the hang-up detector
   * - 27 to 30
     - the same around the register file

The placer legalized each cell into a free row near its group's place. Find
them by name: ``spare_<group>_<kind>_<index>`` (for example
``spare_17_nand2_2``) and ``spare_<group>_tie0`` and ``tie1``, whose nets are
``spare_<group>_low0`` and ``low1``. To use a cell, take its inputs off the tie
net and wire them in metal. A logic 1 comes from a spare NAND2 with tied
inputs. A spare flip-flop needs a clock net from a nearby leaf of the tree and
its reset from the reset tree, and is not scanned. Release 1.3 used 20
spares of groups 23 to 30 beside the hang-up detector and the register file,
the flip-flop ``spare_24_dfrbpq_7`` among them (runs r33 and r34), and 290
remain. Two of those, ``spare_24_inv_0`` and ``spare_24_inv_1``, have their
output pins under other nets' Metal2 wires, so a fix that holds every other
wire can't reach them (run r34).

Status flags
============

The host reads STATUS (address 0x02) for the chip's state and its sticky
flags. The STATUS table of the interface specification lists every bit, and
its table of where requests meet says which event sets each flag.

- After writing the preset image, ``presets_valid`` must be 1. A BIST or a
  reset clears it.
- After a zone load or a BIST start, ``load_refused`` or ``bist_refused`` at 1
  means the command came outside IDLE or, for a load, without valid presets.
- After a BIST, ``bist_done`` is 1 and ``bist_fail`` is the OR of
  BIST_RESULT.
- After a sector, ``fifo_overflow`` at 1 means ADC words were dropped, so read
  the sector again, and ``read_deferred`` at 1 means the read gate rose
  during a load, drain or BIST, so the read started late.
- ``access_refused`` at 1 means a preset or WORK access came during a BIST
  and had no effect.

Clear each sticky flag by writing 1 to it before the step that it guards. To
watch one signal without SPI traffic, set CONTROL's ``status_select`` and
latch the ``status`` pin with ``dec_clk``.

Idle power
==========

You don't need to do anything for idle power. When the read gate is low and
no load or BIST runs, the chip closes the clock gates of the capture, timing,
equalizer, detector and BIST and of the capture's adc_clk branch, and it
enables no memory. Only the host, the synchronizers and the output branch keep
their clock, so dec_clk runs and the registers stay readable. The limit for
idle standard-cell power is 15% of the sustained read's, and the power and
supply grid guide gives both figures from the testbench's activity.

Tester procedures
=================

Scan shift and capture
----------------------

For scan, hold ``test_mode`` at 1. The clock muxes then take clk for the
adc_clk and spi_sclk domains, the clock gates open and ``rst_n`` reaches every
register directly, so keep it high except in reset patterns. Hold
``spi_cs_n`` at 1 throughout, because the SPI frame enable flop is outside the
chains and the constraints time both modes with chip select inactive. The
scan inputs enter on the south side and the scan outputs leave on the east
side.

.. include:: figures/scan.rst

1. Shift with ``scan_en`` at 1 and clk at 40 ns (25 MHz) for the longest
   chain's length. Change ``scan_in[3:0]`` inside the window of the tester
   timing table and strobe ``scan_out[3:0]`` from 10 ns before the next
   rising edge of clk at its pad.
2. Capture with ``scan_en`` at 0 and one clk pulse at 40 ns, with the other
   inputs inside the same window.
3. Unload while the next pattern loads.

Both modes are timed with ``test_mode`` and ``scan_en`` held constant, so
their changes are not checked by the sign-off. Change ``scan_en`` at least one
whole 40 ns period before the rising clk edge that first uses its new value.
``make check-scan-shift`` shifts every chain of the final netlist in
simulation, without cell delays, and passed on the layout of run r18. The
SRAMs are not on the chains, so your pattern generator must treat the
wrappers' read-data registers as unknown after a capture.

.. include:: figures/timing_test.rst

Memory BIST
-----------

The memory BIST is timed as the function mode with the test multiplexers of
the memory wrappers held on their BIST side. Hold ``test_mode`` and
``scan_en`` at 0, run clk at 7.5 ns and spi_sclk at up to 25 MHz, and keep
every input inside the board timing windows above. adc_clk may stop. Start
the test with the frame 0x8300_0002, and read BIST_RESULT with 0x0800_0000.
``make check-bist-netlist`` runs the test over SPI on the final netlist in
simulation, and passed on the layout of run r18.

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
the result. Release 1.1's views stay in ``views/``, built in run r22, whose
whole sign-off run (commit 76399ef) found them equal to the rebuilt ones.
Release 1.2's views are in ``views/eco/``, from ``make eco-update-views``.
Its sign-off from an empty build folder and its release run (run r31) found them equal to the
rebuilt ones, and ``make check-views`` passed on them at all three corners in
``make eco-own-checks``. Release 1.3's views are in ``views/metal/``, from
``make metal-update-views``; its sign-off runs, the one from an empty build
folder among them, found them equal to the rebuilt ones, and ``make
check-views`` passed on them at all three corners in ``make
metal-layout-checks`` (run r34). Release 1.4's views are in ``views/pads/``,
from ``make pads-update-views``; its two sign-off runs found them equal to
the rebuilt ones, and ``make check-views`` passed on them at all three
corners in ``make pads-layout-checks`` (run r38). Release 1.5's views are in
``views/fix/``, from ``make fix-update-views``; its two sign-off runs found
them equal to the rebuilt ones, and ``make check-views`` passed on them at
all three corners in ``make fix-layout-checks`` (run r39). Its memory test
SDC is written from fix/bist.sdc, which leaves the BIST select free and gives
its paths two cycles. Release 1.6's views are in ``views/settle/``, from
``make settle-update-views``, with the same memory test SDC. Its two sign-off
runs found them equal to the rebuilt ones, and ``make check-views`` passed on
them at all three corners in ``make settle-layout-checks`` (run r40). The LEF
files of releases 1.1 to 1.6 are equal to release 1.0's, because the changes
keep the die, pins and blockages.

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
     - DRC and LVS of the sign-off (run r22)
   * - LEF
     - ``holmium_rdc.lef``
     - the router's abstract of the die, 2,193 um square, with 57 pins on the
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
propagated. ``make view-sdc-slack`` reads the func SDC with the netlist and
the slow SPEF in OpenSTA. In run r18 it found 0.741 ns of setup and 0.346 ns
of hold slack, where the router's session that wrote the slow view found
0.739 ns and 0.346 ns. OpenSTA makes black boxes of the bond pads, pad
fillers and corners, which have no Liberty view.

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
``vga_gain`` read 0.10 to 0.22 ns less slack than the flat timing at the slow
corner. The setup arcs of the inputs hold their pad path without the derate
and read 18 to 22 ps more slack. ``make check-views`` allows 0.03 ns between
the model and the flat timing without the shared-path credit. The figures
below are from that check in run r18 (commit 5a629aa), in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port, check
     - Flat
     - Flat without credit
     - Model
   * - slow
     - ``dec_valid``, setup
     - 1.486
     - 1.390
     - 1.389
   * - slow
     - ``dec_valid``, hold
     - 4.604
     - 4.508
     - 4.506
   * - slow
     - ``adc_data[0]``, setup
     - 4.097
     - 4.097
     - 4.118
   * - slow
     - ``adc_data[0]``, hold
     - 0.716
     - 0.716
     - 0.716
   * - typ
     - ``dec_valid``, setup
     - 1.391
     - 1.325
     - 1.322
   * - fast
     - ``dec_valid``, setup
     - 1.297
     - 1.251
     - 1.250
   * - fast
     - ``adc_data[0]``, hold
     - 0.880
     - 0.880
     - 0.880

The views' parasitics come from the router's extraction, which gives about 4%
more wire capacitance than the sign-off's extraction at the same corner. The
flat port slacks of the views are therefore 25 to 155 ps below those of the
sign-off report in run r18 (``dec_data[3]`` setup at the slow corner 1.672 ns
against 1.700 ns, ``adc_data[3]`` 3.855 ns against 4.006 ns), and the models
err on the safe side of the signed-off timing.
