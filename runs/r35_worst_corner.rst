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
