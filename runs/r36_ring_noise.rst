==========================================
r36: pad ring switching noise at receivers
==========================================

Run r35 judged the bounce of the decision group alone, behind its two east
I/O supply pairs, and found 1.53 V against 0.33 V. This run models the whole
pad ring of release 1.3 (commit 2f4578d, no change to the layout), takes
every output group that can switch on one core edge, and judges what the
bounce does at the receivers that can be upset by it.

Model
=====

``scripts/ring_noise.py`` builds one ngspice deck per case from the final
DEF and netlist, the kit's I/O cell LEF and SPICE netlist and the technology
LEF (``make check-io-victims``):

- Every one of the 216 ring cells sits in ring order with the devices that
  the kit's netlist gives it, so the drivers, clamps, ESD diodes and input
  buffers all load the rails. Fillers and corners carry no devices.
- The VDD, VSS, IOVDD and IOVSS rails join neighbouring cells through the
  resistance of their stripes in the pad LEF, at the technology LEF's sheet
  resistance. Around the whole ring this is 4.9 ohm on VDD and 1.0 ohm on
  IOVSS.
- Each of the 18 supply pads reaches the board through 5 nH and 0.1 ohm, the
  integration notes' assumption for a wire-bonded plastic package.
- The core grid is lumped behind the five core pairs as 0.5 nF between VDD
  and VSS (an estimate of the cells' own capacitance) with 0.05 ohm straps.
  The core's own switching is left out.
- Each output drives 10 pF, each input sees 50 ohm to ground from the board.
- The fast corner is used, with the fast MOS models, 1.32 V on the core,
  3.6 V on the ring and -40 C, where the drivers' edges are steepest.
- The kit's diode models carry a 0.7 us transit time, which stalls the solver
  once a gate diode turns on. The models are written for reverse bias and
  leave forward diffusion unmodelled, so a run copy sets it to 1 ps.

Each output's core input switches with a 0.1 ns edge, either all at once
(aligned) or at the c2p arrival times of the fast corner from the timing
report (spread). ``make pad-arrivals`` re-times every output port of the
sign-off's layout and constraints and writes them to
``tests/io_ring/pad_arrivals_1p3.tsv``. Within each group the c2p arrivals
differ by 0.02 to 0.04 ns at the fast corner (0.45 ns for ``scan_out``), so
the spread cases come out within 0.05 V of the aligned ones.

Criteria, set before the first run
==================================

The board's receivers are taken as LVCMOS 3.3 V inputs with VIL 0.8 V and
VIH 2.0 V, and its drivers as giving 0.4 V low and 2.4 V high. Both are
assumptions, stated in the integration notes.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Judged on
     - Passes when
   * - (a) forwarded clock
     - ``dec_clk`` at its pad
     - each edge is monotonic through the band within 5 mV, and the level
       never comes back into the band before the next edge
   * - (b) forwarded outputs
     - ``dec_data``, ``dec_valid``, ``vga_gain``, ``status``
     - each is outside the band from 6 ns before to 1 ns after ``dec_clk``
       rises through 1.4 V
   * - (b) asynchronous output
     - quiet ``spi_miso``
     - it stays outside the band throughout, because the host samples it on
       ``spi_sclk``
   * - (c) core-supplied inputs
     - ``clk``, ``rst_n``, ``adc_clk``, ``spi_sclk``
     - the input pad's switching point, 0.614 V at the fast corner from a DC
       sweep of the kit's netlist, moved by the local VDD and VSS, stays
       above 0.4 V and below 2.4 V

Results
=======

Release 1.3 fails the check. The forwarded clock and the forwarded outputs
pass in every case, with at least 0.17 V to spare. Quiet ``spi_miso`` enters
the band when the decision bus, gain code and status fall together, and in
scan shift, and in scan shift the input pads' switching point drops below the
board driver's low level. From ``build/holmium_rdc_metal/io_ring/noise/ring_noise.rpt``::

    together_fall: decision bus, gain code and status fall with dec_clk
      19 drivers fall, aligned, 5.0 nH: IOVSS bounce 1.142 V, IOVDD droop 0.520 V, core VSS shift 0.176 V, core VDD shift 0.172 V
      dec_clk fall through the band 3.63 to 4.00 ns, then rings to 0.576 V, +0.224 V from the band
      quiet spi_miso -0.065 V from the band at worst
      clk: ground -0.176 to +0.129 V, supply -0.172 to +0.130 V, switching point 0.439 to 0.743 V, margin +0.039 V low, +1.657 V high
      FAIL: (b) quiet spi_miso at 0.865 V inside the band

.. list-table:: Judged cases at 5 nH, aligned launches (spread within 0.05 V)
   :header-rows: 1

   * - Case
     - Drivers
     - IOVSS bounce
     - IOVDD droop
     - Core VSS shift
     - (a) margin
     - (b) margin
     - ``spi_miso``
     - (c) margin
   * - decision bus falls
     - 10
     - 0.589 V
     - 0.415 V
     - 0.064 V
     - +0.404 V
     - +0.402 V
     - +0.283 V
     - +0.159 V
   * - decision bus rises
     - 10
     - 0.139 V
     - 0.455 V
     - 0.061 V
     - +0.796 V
     - +1.395 V
     - +1.217 V
     - +0.147 V
   * - gain code falls
     - 8
     - 0.490 V
     - 0.368 V
     - 0.054 V
     - +1.601 V
     - +0.465 V
     - +0.355 V
     - +0.169 V
   * - gain code rises
     - 8
     - 0.041 V
     - 0.426 V
     - 0.044 V
     - +1.568 V
     - +1.416 V
     - +1.253 V
     - +0.178 V
   * - together fall
     - 19
     - 1.142 V
     - 0.520 V
     - 0.176 V
     - +0.224 V
     - +0.222 V
     - **-0.065 V**
     - +0.039 V
   * - together rise
     - 19
     - 0.131 V
     - 0.802 V
     - 0.116 V
     - +0.792 V
     - +1.261 V
     - +0.948 V
     - +0.122 V
   * - together with ``spi_miso``, fall
     - 20
     - 1.209 V
     - 0.530 V
     - 0.206 V
     - +0.210 V
     - +0.207 V
     - switching
     - +0.010 V
   * - scan shift, fall
     - 23
     - 1.421 V
     - 0.585 V
     - 0.328 V
     - +0.171 V
     - +0.169 V
     - **-0.209 V**
     - **-0.112 V**
   * - scan shift, rise
     - 23
     - 0.151 V
     - 0.865 V
     - 0.159 V
     - +0.791 V
     - +1.216 V
     - +0.905 V
     - +0.103 V

Status alone and ``spi_miso`` alone give 0.079 V. Holding ``dec_data[0]`` and
``vga_gain[0]`` quiet while the rest switch gives 1.008 V and leaves both
outside the band in the window. The rail's resistance makes the bounce nearly
uniform around the ring: the decision group's 0.589 V is seen on the south
and north pads too, not only beside the group.

Not judged, and seen: the outputs swing to -1.07 V and up to 4.33 V at their
pads in the together cases (-1.18 V in shift), which is beyond an LVCMOS
input's usual absolute rating of 0.5 V outside its rails. The signal leads'
own inductance, which would filter this, is not in the model.

Levers
======

Each lever was simulated as a what-if on the together case, which is the
one that binds in function. The slack figures are estimates from the pad
Liberty tables at 10 pF and the timing report, not from an STA run.

.. list-table::
   :header-rows: 1

   * - What if
     - IOVSS bounce
     - IOVDD droop
     - Victims
     - Worst setup / hold at the slow corner
   * - release 1.3
     - 1.142 V
     - 0.802 V
     - ``spi_miso`` and (c) in shift fail
     - +1.073 / +5.210 ns
   * - rails 1,000 times less resistive, the bound of any supply pad placement
     - 1.138 V
     - -
     - as release 1.3
     - unchanged
   * - 16 mA drivers
     - 0.921 V
     - 0.742 V
     - (c) in shift worse (-0.189 V)
     - +1.055 / +5.179 ns
   * - 4 mA drivers
     - 0.422 V
     - -
     - (b) fails, outputs still in the band
     - data 4 mA: -3.678 ns
   * - ``dec_clk`` half a core cycle later
     - 1.113 V
     - 0.502 V
     - ``spi_miso`` fails
     - +4.823 / +1.460 ns
   * - launches spread evenly over 1.0 ns
     - 0.685 V
     - 0.346 V
     - pass
     - setup misses at the slow corner (2.25 ns of delay cells there)
   * - 16 mA, ``dec_clk`` half a cycle later, launches over 1.7 ns
     - 0.341 V
     - 0.287 V
     - pass, at least +0.17 V
     - about +1.0 / +1.4 ns
   * - 16 mA, ``dec_clk`` 1.9 ns later through delay cells, launches over 1.9 ns
     - 0.312 V
     - 0.264 V
     - pass, at least +0.19 V
     - about +1.05 / +0.88 ns
   * - 16 mA, ``dec_clk`` half a cycle later, launches over 3.0 ns
     - 0.213 V
     - 0.182 V
     - pass
     - setup misses (6.8 ns of delay cells at the slow corner)
   * - 0.5 nH on every supply pad, as built
     - 0.258 V
     - 0.121 V
     - pass
     - unchanged
   * - 2 nH on every supply pad, as built
     - 0.756 V
     - 0.380 V
     - pass (shift: +0.113 V)
     - unchanged

Supply pad placement can't help: with the ring's rails made nearly ideal,
every pad already shares the current and the bounce moves by 4 mV, so the
four pairs' sides don't matter. The inductance of the pads' paths and the
rate at which charge moves through them set the bounce. Weaker drivers lower
it only a little until they are too slow for the board window. Spreading the
launches is the lever that works, because it lowers the rate itself, and it
also takes the core VSS shift from 0.18 V to 0.01 V, which clears (c).

A spread needs room in the setup window, and the forwarded outputs have
1.07 ns at the slow corner. Moving ``dec_clk`` half a core cycle later adds
3.75 ns. Delay cells (sg13g2_dlygate4sd3_1) are 2.25 times slower at the slow
corner than at the fast one, so keeping 1 ns of setup margin limits the
spread to 3.8 ns at the slow corner and 1.7 ns at the fast one. With 16 mA
drivers that gives 0.341 V, 11 mV over the limit, and every victim passes.
Delaying ``dec_clk`` itself through delay cells, instead of by half a cycle,
scales with the corner like the data's delays. With ``dec_clk`` and the last
launch both 1.9 ns late at the fast corner (about 4.3 ns at the slow one),
setup keeps about +1.05 ns and hold about +0.88 ns at the slow corner, and
the what-if gives 0.312 V of IOVSS bounce and 0.264 V of IOVDD droop, with
every receiver criterion passing by at least 0.19 V. This is the one change
found that meets the limit at 5 nH, and it needs no change to the logic.

Decision
========

No change was made in this run. Every lever that reaches the receivers'
criteria needs new cells in the core: about 70 delay cells on ``dec_clk``'s
and the 18 forwarded outputs' core nets, besides the 16 mA pad cells.
Release 1.3's spare cells hold no delay cells, and the change needs its own
timing closure, a bench assertion for the spread and sign-off at both power
corners, so it is left to release 1.4, which starts from this record with
the targets above: at most 0.33 V of bounce and droop at 5 nH, every
receiver criterion, and at least +0.8 ns of setup and hold at every corner.
Until then the integration notes ask for at most 2 nH on each supply pad,
which meets every receiver criterion. The bounce limit itself is met at
0.5 nH (0.258 V) and missed at 1 nH (0.468 V).

Checks
======

- ``make check-io-victims`` fails on release 1.3 as above, and is listed in
  ``signoff/pending``.
- ``make check-io-victims-fails`` holds every supply pad behind 10 nH; the
  check fails with ``(a) dec_clk returns into the band after its falling
  edge, at 8.11 ns``.
- ``make pad-arrivals`` checks its re-timed paths against the 48 paths that
  the sign-off's reports hold, and ``make pad-arrivals-fails`` fails on a
  report without ``dec_data[3]``.
- ``make check-io-bounce`` still judges the decision group behind its two
  east pairs, and still fails at 1.53 V.
- The routing check's ``top_layer`` ``tool:`` row was tried again with the
  sign-off command 1.6d on release 1.3 (``--only routing``). It still counts
  the 53 port shapes on the bond pads, with 0 um of signal wire on TopMetal1
  and TopMetal2, so the row stays.

Not modelled: the signal pins' own package inductance, the substrate between
the rings, the core's own switching current, the rails' metal capacitance
between IOVDD and IOVSS, and the typical and slow corners. The first two and
the last can move a verdict either way, and the rails' capacitance would
lower the bounce.
