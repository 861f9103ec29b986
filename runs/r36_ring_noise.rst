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
assumptions, stated in the integration notes. (d) was added after the
review below, beside the other three, which stay as they were set.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Judged on
     - Passes when
   * - (a) forwarded clock
     - ``dec_clk`` at the board
     - each edge is monotonic through the band within 5 mV of the furthest
       level reached, and the level stays out of the band before the first
       edge and between edges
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
       sweep of the kit's netlist (0.589 V typical, 0.561 V slow), moved by
       the local VDD and VSS, stays above 0.4 V and below 2.4 V
   * - (d) receivers' outputs
     - every input pad, held at 0.4 V through 50 ohm
     - the receiver's output stays below its local mid-rail

Results
=======

Release 1.3 fails the check. The forwarded clock and the forwarded outputs
pass in every case, with at least 0.17 V to spare, and no receiver's output
comes within 0.63 V of its mid-rail. Quiet ``spi_miso`` enters the band when
the decision bus, gain code and status fall together, and in scan shift, and
in scan shift the input pads' switching point drops below the board driver's
low level. From ``build/holmium_rdc_metal/io_ring/noise/ring_noise.rpt``::

    together_fall: decision bus, gain code and status fall with dec_clk
      19 drivers fall, aligned, 5.0 nH: IOVSS bounce 1.151 V, IOVDD droop 0.519 V, core VSS shift 0.164 V, core VDD shift 0.162 V
      IOVSS -1.138 to +1.151 V, IOVDD -0.519 to +1.152 V from 3.6 V, outputs at the board -1.070 to 3.601 V (not judged)
      quiet spi_miso -0.065 V from the band at worst
      clk: ground -0.164 to +0.122 V, supply -0.162 to +0.121 V, switching point 0.448 to 0.734 V, margin +0.052 V low, +1.666 V high
      receiver outputs, inputs at 0.4 V: closest spi_mosi, +0.655 V below mid-rail
      FAIL: (b) quiet spi_miso at 0.865 V inside the band

.. list-table:: Judged cases at 5 nH, aligned launches (spread within 0.05 V)
   :header-rows: 1

   * - Case
     - Drivers
     - IOVSS rise / fall
     - IOVDD dip / rise
     - (a)
     - (b) window
     - ``spi_miso``
     - (c)
     - (d)
   * - decision bus falls
     - 10
     - +0.588 / -0.768 V
     - -0.415 / +0.687 V
     - +0.403 V
     - +0.401 V
     - +0.283 V
     - +0.164 V
     - +0.658 V
   * - decision bus rises
     - 10
     - +0.139 / -0.083 V
     - -0.455 / +0.492 V
     - +0.796 V
     - +1.395 V
     - +1.217 V
     - +0.147 V
     - +0.649 V
   * - gain code falls
     - 8
     - +0.492 / -0.645 V
     - -0.368 / +0.555 V
     - +1.601 V
     - +0.465 V
     - +0.355 V
     - +0.171 V
     - +0.658 V
   * - gain code rises
     - 8
     - +0.041 / -0.027 V
     - -0.426 / +0.443 V
     - +1.568 V
     - +1.416 V
     - +1.253 V
     - +0.179 V
     - +0.651 V
   * - together fall
     - 19
     - +1.151 / -1.138 V
     - -0.519 / +1.152 V
     - +0.224 V
     - +0.222 V
     - **-0.065 V**
     - +0.052 V
     - +0.655 V
   * - together rise
     - 19
     - +0.129 / -0.082 V
     - -0.803 / +0.796 V
     - +0.792 V
     - +1.261 V
     - +0.948 V
     - +0.121 V
     - +0.640 V
   * - together with ``spi_miso``, fall
     - 20
     - +1.221 / -1.169 V
     - -0.529 / +1.192 V
     - +0.210 V
     - +0.207 V
     - switching
     - +0.023 V
     - +0.655 V
   * - scan shift, fall
     - 23
     - +1.442 / -1.256 V
     - -0.586 / +1.303 V
     - +0.171 V
     - +0.168 V
     - **-0.212 V**
     - **-0.095 V**
     - +0.653 V
   * - scan shift, rise
     - 23
     - +0.157 / -0.090 V
     - -0.861 / +0.896 V
     - +0.791 V
     - +1.216 V
     - +0.904 V
     - +0.096 V
     - +0.636 V

Status alone and ``spi_miso`` alone give 0.079 V. Holding ``dec_data[0]`` and
``vga_gain[0]`` quiet while the rest switch gives 1.013 V and leaves both
outside the band in the window. The four IOVSS pads see the decision group's
bounce within 0.02 V of each other, whichever side switches.

The shift failures of (b) and (c) have no victim in use there. The SPI port
is idle in shift (``spi_cs_n`` is held high), and when the dip comes, about
1.9 ns after the shift clock's edge, ``clk`` and ``rst_n`` are high, and
``adc_clk`` and ``spi_sclk`` are not used. (d) shows that no receiver held at
0.4 V switches, because each input's protection resistor and capacitance
filter the 150 ps dip. The criteria stay as set and the failures stay listed.

Not judged, and seen: the outputs swing to -1.07 V and up to 4.33 V at the
board in the together cases (-1.18 V in shift), beyond an LVCMOS input's
usual absolute rating of 0.5 V outside its rails.

Levers
======

Each lever was simulated as a what-if on the together case, which is the one
that binds in function. The 0.33 V limit is a noise margin for quiet outputs,
so it applies to the IOVSS rise and the IOVDD dip. The opposite swings, an
undershoot below the board's ground and an overshoot above 3.6 V, are given
beside them. The slack figures are estimates from the pad Liberty tables at
10 pF and the timing report, not from an STA run.

.. list-table::
   :header-rows: 1

   * - What if
     - IOVSS rise / fall
     - IOVDD dip / rise
     - Victims
     - Worst setup / hold at the slow corner
   * - release 1.3
     - +1.151 / -1.138 V
     - -0.803 / +1.152 V
     - ``spi_miso`` fails, (c) fails in shift
     - +1.073 / +5.210 ns
   * - rails 1,000 times less resistive, the bound of any supply pad placement
     - +1.147 / -1.147 V
     - -0.516 / +1.156 V
     - as release 1.3
     - unchanged
   * - 16 mA drivers
     - +0.931 / -0.515 V
     - -0.743 / +0.563 V
     - pass in function, (c) in shift -0.174 V
     - +1.055 / +5.179 ns
   * - 4 mA drivers
     - +0.423 / -0.097 V
     - -0.114 / +0.168 V
     - (b) fails, outputs still in the band
     - data 4 mA: -3.678 ns
   * - ``dec_clk`` half a core cycle later
     - +1.121 / -1.102 V
     - -0.501 / +0.951 V
     - ``spi_miso`` fails
     - +4.823 / +1.460 ns
   * - 33 ohm in series with every output on the board
     - +1.088 / -0.792 V
     - -0.701 / +1.142 V
     - pass in function, (c) in shift -0.069 V
     - not estimated
   * - 1 nF between IOVDD and IOVSS on the die
     - +0.689 / -0.329 V
     - -0.798 / +0.518 V
     - pass
     - unchanged
   * - 10 nF between IOVDD and IOVSS on the die
     - +0.678 / -0.677 V
     - -0.737 / +0.622 V
     - pass
     - unchanged
   * - launches spread evenly over 1.0 ns
     - +0.686 / -1.040 V
     - -0.346 / +0.704 V
     - pass
     - setup misses at the slow corner (2.25 ns of delay cells there)
   * - 16 mA, ``dec_clk`` half a cycle later, launches over 1.7 ns
     - +0.342 / -0.377 V
     - -0.287 / +0.326 V
     - pass, at least +0.17 V
     - about +1.0 / +1.4 ns
   * - 16 mA, ``dec_clk`` 1.9 ns later through delay cells, launches over 1.9 ns
     - +0.313 / -0.358 V
     - -0.264 / +0.309 V
     - pass, at least +0.19 V
     - about +1.05 / +0.88 ns
   * - the same with 5 nH in every output's own lead
     - +0.300 / -0.357 V
     - -0.077 / +0.121 V (fall case)
     - pass
     - about +1.05 / +0.88 ns
   * - 16 mA, ``dec_clk`` half a cycle later, launches over 3.0 ns
     - +0.214 / -0.177 V
     - -0.182 / +0.209 V
     - pass
     - setup misses (6.8 ns of delay cells at the slow corner)
   * - 2 nH on every supply pad, as built
     - +0.756 / -0.621 V
     - -0.380 / +0.404 V
     - pass (shift: (c) +0.124 V)
     - unchanged
   * - 0.5 nH on every supply pad, as built
     - +0.258 / -0.157 V
     - -0.121 / +0.107 V
     - pass
     - unchanged

Supply pad placement can't help: with the ring's rails made nearly ideal,
every pad already shares the current and the bounce moves by 4 mV, so the
four pairs' sides don't matter. The inductance of the pads' paths and the
rate at which charge moves through them set the bounce. Weaker drivers lower
it only a little until they are too slow for the board window. Series
resistors on the board protect the receivers but hardly lower the bounce on
the die. Decoupling on the die helps the receivers, but 10 nF rings no better
than 1 nF, and 1 nF of the kit's MIM capacitors would take about 0.7 mm2
beside the pads. Spreading the launches lowers the rate itself, and takes the
core VSS shift from 0.16 V to 0.01 V.

A spread needs room in the setup window, and the forwarded outputs have
1.07 ns at the slow corner. Moving ``dec_clk`` half a core cycle later adds
3.75 ns. Delay cells (sg13g2_dlygate4sd3_1) are 2.25 times slower at the slow
corner than at the fast one, so keeping 1 ns of setup margin limits the
spread to 3.8 ns at the slow corner and 1.7 ns at the fast one. With 16 mA
drivers that gives a 0.342 V rise, 12 mV over the limit. Delaying ``dec_clk``
itself through delay cells, instead of by half a cycle, scales with the
corner like the data's delays. With ``dec_clk`` and the last launch both
1.9 ns late at the fast corner (about 4.3 ns at the slow one), setup keeps
about +1.05 ns and hold about +0.88 ns at the slow corner, and the what-if
gives a 0.313 V IOVSS rise and a 0.264 V IOVDD dip, with every receiver
criterion passing by at least 0.19 V. Its opposite swings are 0.358 V and
0.309 V. This is the one change found that meets the limit at 5 nH, and it
needs no change to the logic.

Decision
========

No change was made to release 1.3. The change needs about a hundred delay
cells on ``dec_clk``'s and the 18 forwarded outputs' core nets, besides the
16 mA pad cells. Release 1.3's spare cells hold no delay cells, so it is a
new release, 1.4, with its own timing closure, a bench assertion for the
spread and sign-off at both power corners. It starts from this record with
the targets above: at most 0.33 V of IOVSS rise and IOVDD dip at 5 nH, every
receiver criterion, and at least +0.8 ns of setup and hold at every corner.
Until then the integration notes ask for at most 2 nH on each supply pad,
which meets every receiver criterion. The bounce limit itself is met at
0.5 nH (0.258 V) and missed at 1 nH (0.467 V).

Review
======

A review of the model, its criteria and its levers found H1 to H12 (design
review). The serious ones changed this record: the spreads are now sized at
the slow corner (H1), both swings are given (H2), the monotonic test
measures a turn back against the furthest level reached (H3, no verdict
changed), and (d) judges the receivers' own outputs (H4). The what-ifs of
series resistors, the outputs' leads and on-die decoupling came from H1 and
H6. Every case was then run again on the corrected model, and the figures
above come from that run (model at commit 5903c6a).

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

Fresh clone
===========

``make signoff`` from an empty build folder in a fresh clone at commit
d4620dd (222 minutes, with ``RING_JOBS=10``) ended:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - release 1.1
     - SIGNOFF OPEN, 29 passed, open: routing
     - the listed misses ``check-start-states-fails`` and
       ``check-read-phases-fails``
   * - release 1.2
     - SIGNOFF OPEN, 30 passed, open: equiv, routing
     - the listed miss ``eco-equivalence-fails``
   * - release 1.3
     - SIGNOFF OPEN, 31 passed, open: routing
     - all pass
   * - release 1.3, worst-case current corner
     - SIGNOFF OPEN, 31 passed, open: routing
     - the listed misses ``check-io-bounce`` and ``check-io-victims``

The clone sat away from the locked limits while release 1.1's run went, so
that run found ``lock`` not applicable; ``--only lock`` on the same clone
afterwards passed it. The clone's ring check ran the model of commit
d4620dd, before the review, and reproduced the first figures (1.142 V and the
same 12 faults). The figures above come from the project's build on the
corrected model. CI at commit f4e6737 passed 39 of 39 steps in 21 minutes.

Not modelled: the signal pins' own package inductance, the substrate between
the rings, the core's own switching current, the rails' metal capacitance
between IOVDD and IOVSS, and the typical and slow corners. The first two and
the last can move a verdict either way, and the rails' capacitance would
lower the bounce.
