=================================================
r35: release 1.3 at the worst-case current corner
=================================================

Release 1.3's supply current density and static drop had been judged only at
the typical corner (1.2 V, 25 C), and IOVDD and IOVSS not at all. This run
judges the same layout (commit 2f4578d) at the corner that draws the most
current. No cell, signal wire or supply wire changes unless a figure misses.

The corner, set before the first run
====================================

The power guide (Worst-case current corner) derives the corner from the
kit's libraries. Switching and internal power are taken at 1.32 V, the
highest voltage that the kit models for the 1.2 V supply, from the fast
libraries of the cells, memories and pads. Leakage is taken at a 125 C
junction and bounded, because no library is both fast and hot: the slow
1.35 V, 125 C library for the cells and pads, and the slow 1.08 V, 125 C
library for the memories, each times a fast-to-slow factor from a
simulation of representative cells with the kit's device models. The bound
is an estimate.

The new configuration ``signoff/holmium_rdc_metal_worst.toml`` is release
1.3's with ``[power] corner = "fast_1p32V_m40C"``. Release 1.3's layout
tables moved into ``signoff/holmium_rdc_metal.layout.toml``, which both
configurations include, so that the two can't drift apart.

Expected ratios and targets
===========================

From the libraries' internal energy weighted by the typical run's power
(``make corner-ratios``) and the square of the supply for switching:

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical (r34)
     - Expected at the worst corner
     - Target
   * - Core power of cells and memories
     - 54.1 mW
     - about 76 mW (1.40 times, an upper estimate)
     - none
   * - Core current
     - 45 mA
     - about 58 mA (1.28 times)
     - none
   * - Worst supply segment at 1.25 times
     - 56.4% of half the LEF limit
     - about 72%
     - at most 100%
   * - Static drop at 1.25 times
     - 0.58%
     - about 0.68% (1.16 times)
     - at most 2% per rail
   * - Leakage of cells and memories
     - 0.009 mW
     - under 0.06 mW in any library, bound to follow
     - none
   * - Idle standard-cell power
     - 7.0% of the read's
     - about 7%
     - at most 15%

The verdict of the new configuration must be release 1.3's, SIGNOFF OPEN on
the listed ``routing:top_layer`` row alone.

Results
=======

The first whole run of the new configuration passed every check but
``record`` (no row yet) and the listed ``top_layer``. The run with
``--record`` then ended::

    OPEN  routing      5 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN holmium_rdc-metal-worst (not signed off): 30 passed; open: routing;
      not applicable: levels, faults, record

The power check reads 99.72 mW at the fast corner, 66.26 mW of it in the
cells and memories, and the IR check 0.4717% (6.23 mV) on VDD and 0.4716% on
VSS against 1.6%. The project's own checks on that run, after the review
below (the figures of the first pass are in its table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical (r34)
     - Expected
     - Fast 1.32 V
     - With hot leakage
     - With hot leakage and glitches
     - Target
   * - Core power of cells and memories
     - 54.1 mW
     - about 76 mW
     - 66.3 mW
     - 69.9 mW
     - 79.9 mW
     - none
   * - Static drop at 1.25 times
     - 0.58%
     - about 0.68%
     - 0.59%
     - 0.62%
     - 0.71%
     - at most 2%
   * - Worst VDD segment at 1.25 times
     - 71.4%
     - about 72%
     - 79.3%
     - 83.7%
     - 95.6%
     - at most 100%
   * - Worst VSS segment at 1.25 times
     - 66.9%
     -
     - 74.2%
     - 78.3%
     - 89.4%
     - at most 100%
   * - Idle standard-cell power
     - 7.0%
     - about 7%
     - 7.0%
     - 10.8%
     - not computed
     - at most 15%

The core power rose by 1.22 times, not the 1.40 that the library tables gave,
because the tables' ratio was taken at the same table entries while the fast
corner's slews are shorter. The worst segment is a short one from a Metal1
rail into a cell's 0.26 um VDD finger in the channel between the preset
memories, at (419.9, 567.0), in both runs. ``make check-em`` now judges the
42,627 Metal1 segments that reach cell pins by the pins' drawn widths, and
leaves no segment unjudged.

The hot leakage bound (``make hot-leakage``) is 3.68 mW: 2.62 mW in the
standard cells (the slow 1.35 V, 125 C library in each cell's leakiest state
times 31.0), 1.06 mW in the memories and 0.005 mW in the pads' core side. The
simulated cells agree with the libraries within 7% at every corner that both
have. Glitch power (``make check-glitch-power``) is 9.98 mW, 15.0% of the
core's read power, in a slice of 4,000 cycles with the fast corner's SDF
annotated, and the testbench passed with the delays. The two are added as a
uniform scale of the segment currents, which is an estimate.

The I/O supplies (``make check-io-supply``) pass: the outputs draw 9.29 mA at
3.6 V, the busiest pad carries 6.3 mA at 1.25 times and the worst rail
segment is at 0.77% of half its limit. The decision group's switching bounce
(``make check-io-bounce``) fails::

    u_pad_iovss_e0 L di/dt               233 mA peak    2.76 V    over
    IOVDD droop, group simulation        estimate       0.71 V    over
    IOVSS bounce, group simulation       estimate       1.53 V    over

Its limit, 0.33 V, is the project's, from a quiet output's noise margin. The
check's what-if runs show the cause, the inductance of the return path:
16 mA drivers give 1.52 V, four pads of each net 1.09 V, 10 nF of decoupling
on the die 0.43 V, twelve pads 0.46 V, and two pads at 0.5 nH each 0.24 V.
So no supply-only change (release 1.4) was made, the layout stays release
1.3's, and the bounce stays listed in ``signoff/pending`` with its figures.

Review
======

An independent review of the corner choice, the current derivation and the
pad ring model found G1 to G10 (see the design review). Four changed the
figures:

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - G1, segments into pin fingers read on the rail's length
     - worst VDD segment 62.8% fast, 74.8% with both estimates; typical 56.4%
     - 79.3% fast, 95.6% with both estimates; typical 71.4%
   * - G2, switching deck without the supply pads' cells
     - IOVSS bounce 1.30 V
     - 1.53 V
   * - G7, leakage averaged over input states
     - 2.76 mW, hot idle share 9.5%
     - 3.68 mW, 10.8%
   * - G5, pad current scaled twice in the text
     - 7.9 mA
     - 6.3 mA

The same fix of the current density check raises release 1.1's worst
segment to 66.2% and release 1.2's to 71.4% at the typical corner, both
within the limit.

Not run or not judged: the corner cells' inner rails, which the pad LEF does
not draw; the metal inside the pad cells between bond pad and pins; how much
bounce reaches the other sides' inputs; the ring's own inductance; each
instance's leakage where it lies (G6); glitch power at the typical corner;
the idle window with delays.

Continuous integration
======================

CI gained three steps, the bad inputs of the current density check (now
three cases), the hot leakage bound and the hot idle share. ``.ci/run`` in a
fresh clone of commit 7fbea3d with an empty home folder passed 35 of 35
steps in 21 min 18 s, while the fresh clone's ``make signoff`` ran beside it.

Fresh clone
===========

``make signoff`` from an empty build folder in a fresh clone beside the
project, at commit ab4cf81, built releases 1.1, 1.2 and 1.3 and printed::

    SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing
    SIGNOFF OPEN holmium_rdc-eco (not signed off): 30 passed; open: equiv, routing
    SIGNOFF OPEN holmium_rdc-metal (not signed off): 31 passed; open: routing
    SIGNOFF OPEN holmium_rdc-metal-worst (not signed off): 31 passed; open: routing

Release 1.1's own checks failed only on its two listed bad inputs
(``check-start-states-fails``, ``check-read-phases-fails``), release 1.2's
only on ``eco-equivalence-fails`` (INCONCLUSIVE, listed), and every own check
of release 1.3 passed, with its worst supply segment at 71.4%. The
worst-case checks gave the figures above (79.3%, 0.59% and 7.0% at the fast
corner, 83.7%, 0.62% and 10.8% with the 3.68 mW leakage bound, glitch power
15.0% and 95.6% and 0.71% with both estimates), and every bad input failed as
it must. The I/O supply checks, the last of the run, were still running when
this record was written; they were run in the project's build at the same
code with the figures above.
