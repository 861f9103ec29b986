=====================================
Holmium-RDC power and supply grid
=====================================

The core of Holmium-RDC runs from one 1.2 V supply, VDD and VSS, and the pad
ring's drivers from a 3.3 V supply, IOVDD and IOVSS. Five pads of each core
net and four of each I/O net sit in the ring. The core grid is a ring on the
two top metals, Metal1 rails under every row, Metal5 straps over the rails,
straps on both top metals, and a grid of its own over each memory. Signals
route on Metal1 to Metal5 only, so the top metals belong to the supply.

Every figure in this guide comes from the sign-off run and commit that its
table names. The tables are generated from the sign-off's report folder and
the final DEF, as described under Updating the figures.

Supply grid
===========

.. include:: figures/grid.rst

The parts of the grid and the reasons for them are:

- **Core ring.** One ring of each net, the two 5 um apart and the inner one
  4 um outside the core, with the vertical sides on TopMetal1 and the
  horizontal sides on TopMetal2.
  The ring takes the current of every core supply pad and hands it to the
  straps.
- **Pad feeds.** 8 um TopMetal2 wires join the ring to the pad cells all
  along each side, not only to the core supply pads. The pad cells carry the core
  supply on rails of their own, which abut from cell to cell, so each supply
  pad's current reaches the core ring at many points along its side.
- **Rails.** Metal1 follows the power and ground pins of every row.
- **Metal5 straps.** The horizontal straps lie exactly over rails of their own
  net, ground on even row edges and power on odd ones, every ten rows. Each
  strap joins the rail below it through Via1 to Via4 stacks every 4.8 um
  rather than along its whole length, because a continuous joint would draw
  Metal2 to Metal4 bars that no vertical signal wire could cross.
- **Top metal straps.** Vertical TopMetal1 and horizontal TopMetal2 straps
  carry the current across the core to the Metal5 straps and rails. Their
  sheet resistance is a fifth of Metal5's or less, so they take most of the
  lateral current.
- **Widened straps in the survivor channels.** Each channel between a facing
  pair of survivor memories holds both wrappers' registers and the current of
  the memories beside it. A band of wider Metal5 straps therefore covers every
  rail along the middle of each channel, for the derated current limit.
- **Memory grids.** The memories' supply pins run upright on Metal4, so Metal5
  straps cross each memory and join TopMetal1 above it.

Note that over the survivor memories the band covers only the middle 37.8 um
of each 59.6 um channel in run r18, because its northern straps fall into the
memories' halo and are cut there. Supply current density passes with it
(see below), but compare the band with the channel in the note under the grid
table after every rebuild.

Power
=====

The sustained read is the testbench's workload run, which reads at 190 Mb/s
with adaptation and both loops on. The sign-off analyses its activity on the
final netlist with extracted parasitics at the typical corner (1.2 V, 25 C)
in function mode. Idle is the testbench's idle run, with the read gate low and
no load or BIST, analysed the same way by ``make check-power``.

.. include:: figures/power.rst

The pads' share is mostly the 10 pF board load on each output, switched at
3.3 V. In idle only ``dec_clk`` keeps toggling, and its load alone takes
10 pF x (3.3 V)\ :sup:`2` x 66.67 MHz, about 7.3 mW. Note that the activity
comes from a simulation without cell delays, so glitch power is left out. The
worst-case current corner is analysed below.

Static IR drop
==============

The static drop must stay within 2% of the supply on each rail at 1.25 times
the sustained read's power. Drop scales with current, so the sign-off holds
each rail to 1.6% at the read's own power, and ``make check-ir`` scales the
result by 1.25. The analysis feeds each net at the TopMetal2 shapes of its
five bond pads with ideal supplies, and takes every cell's and memory's power
from the read. The pads' own current is left out, and IOVDD and IOVSS are
analysed apart (I/O supplies, below), because they feed no logic cell or memory. The drop between your
regulator and the bond pads comes on top of these figures (see the
integration notes).

.. include:: figures/ir.rst

.. include:: figures/ir_vdd.rst

Supply current density
======================

Every core supply wire and via must carry at most half its LEF DC current
limit (DCCURRENTDENSITY AVERAGE in the kit's technology LEF) at 1.25 times the
read's current. ``make check-em`` takes every segment current of the IR
analysis, scales it by 1.25 and divides it by the narrowest drawn extent of
the merged supply metal at five points along the segment, taken in either
direction, or by the cuts of the via it stands for. A short segment that
crosses a rail into a cell's narrower pin finger is therefore judged on the
finger. The table gives each layer's and via type's worst segment against
the derated limit.

.. include:: figures/em.rst

Segments that lie in cell, memory, pad cell or bond pad supply pins have no
width in the DEF. ``make check-em`` places every pin's shapes from its LEF
view and judges such a segment by the drawn width of the pin and any supply
wire over it (rows named pins in the table). A segment on no drawn shape
would be listed with its current, and none is. The metal inside the pad cells
between their bond pad and their pins is an obstruction in the LEF and is not
part of the analysis.

Worst-case current corner
=========================

The figures above are the typical corner's (1.2 V, 25 C). The supply wires
must last at the corner that draws the most current, so releases 1.3 and 1.4
are also judged at a worst-case current corner, with the same limits. This
section derives that corner from the kit's library corners and states what
each figure is expected to do there, before the analysis was run.

Core supplies
-------------

The core supply is 1.2 V with a 10% tolerance, so the highest voltage that
the kit models for it is 1.32 V, in its fast libraries of the cells
(fast_1p32V_m40C), memories (fast_1p32V_m55C) and pads
(fast_1p32V_3p6V_m40C). The kit's 1.35 V to 1.65 V libraries belong to its
1.5 V supply option, which this chip does not use. Switching and internal
energy rise with the supply and with the fast process, so the fast libraries
give the largest dynamic current.

Leakage is largest at a hot junction, and the derated current limit is set
for 125 C. No library of the kit is both fast and hot: the fast libraries are
characterized at -40 C (memories at -55 C) and the hot ones are slow, at
1.08 V and, for the cells and pads, at 1.35 V. The leakage at 1.32 V and
125 C is therefore bounded, not looked up:

- Standard cells and pad cells take the slow 1.35 V, 125 C library's leakage,
  which is above 1.32 V, times the ratio of fast to slow process leakage at
  125 C that a simulation of representative cells with the kit's device
  models gives.
- Memories have no 1.35 V library, so they take the slow 1.08 V, 125 C
  library's leakage times the ratio of fast 1.32 V to slow 1.08 V leakage of
  the same simulated cells.

That leakage figure is an estimate. The sign-off's power check at the fast
corner counts the fast libraries' own leakage at -40 C, so the bound is added
to it as a scale on the current, as described under Results.

The worst-case configuration, ``signoff/holmium_rdc_metal_worst.toml``, is
release 1.3's configuration with the power analysis set to the fast corner.
Its power and IR items are the worst-corner figures, and ``make worst-em``
and ``make worst-ir`` hold its segment currents and drops at 1.25 times to the
same limits as the typical run. Idle power is analysed with the fast
libraries too (``make worst-idle``).

Expected figures
----------------

The table below compares the libraries' internal energy, averaged over every
table entry of each cell and weighted by the cell's internal power in the
typical run, and their leakage summed over the design's cells.

.. include:: figures/corner_ratios.rst

From it, the expected change from the typical to the worst corner is:

- Switching power of the core nets rises with the square of the supply, by
  1.21. Internal power rises by about 1.50 in the standard cells and 1.26 in
  the memories. This is an upper estimate, because the fast corner's faster
  slews look up lower entries of the same tables. With the typical run's split
  (35.6 mW internal and 14.9 mW switching in the standard cells, 3.6 mW in the
  memories) the core's 54.1 mW becomes about 76 mW, 1.40 times.
- Core current is power over supply, so it rises by 1.40 x 1.2 / 1.32, about
  1.28. The worst supply segment, at 56.4% of half the LEF limit in the
  typical run, is expected at about 72%.
- Drop scales with current and the limit with the supply, so the drop in
  percent rises by about 1.16, from 0.58% to about 0.68% at 1.25 times.
- Leakage is below 0.06 mW in every library corner of the table, against
  about 76 mW of dynamic power. Even a fast-process factor of 100 would add
  under 10% to the current.
- Idle standard-cell power, 7.0% of the read's in the typical run, is
  expected to stay near that share, because internal and switching power
  scale alike in both.

These expectations were written before the first run, with the current
density check as it was then. A later fix of that check (see Results) judges
short segments on the pin fingers they reach, which raised the typical run's
worst segment from 56.4% to 71.4%.

The targets stay those of the specification: at 1.25 times the read's
current, a static drop of at most 2% per rail, and every core supply wire and
via under half its LEF DC limit. Idle standard-cell power stays at most 15%
of the read's.

Results at the worst-case corner
--------------------------------

Release 1.4's worst-case configuration (run r38) ended ``SIGNOFF OPEN`` on
the routing check's listed ``top_layer`` row alone. Its read power is
91.45 mW against release 1.3's 99.72 mW, the 8.3 mW less being the weaker
output pads, and its worst core supply segment is at 79.4% of half the LEF
limit and its drop 0.59% at 1.25 times, as release 1.3's. The tables and
figures below are release 1.3's, from its run.

The worst-case configuration's whole run (run r35) ended ``SIGNOFF OPEN`` on
the routing check's listed ``top_layer`` row alone, as release 1.3's does.
The read draws 66.3 mW from VDD in the cells and memories at 1.32 V, 1.22
times the typical run's 54.1 mW and below the 76 mW that the library ratios
gave as an upper estimate, because the faster slews look up lower entries of
the internal power tables. The core current rises by 1.11 times, to 50.2 mA.
The drop is given in percent of 1.32 V (6.2 mV at the read's power, 0.52% of
1.2 V).

.. include:: figures/worst_power.rst

.. include:: figures/worst_ir.rst

.. include:: figures/worst_em.rst

``make check-em`` judges each segment of the current analysis by the
narrowest drawn extent of the metal at five points along it, in either
direction, over the supply wires and the supply pins of the cells, memories,
pad cells and bond pads placed from their LEF views. The worst segment is
then a short one from a Metal1 rail into the 0.26 um supply finger of a
cell in the channel between the preset memories, at 79.3% of half the LEF
limit (71.4% in the typical run). Its 0.1 mA is the load of several cells
that the analysis joins at one node, so the figure is a bound. No segment is
left without a width.

The hot leakage bound is built as described above. A simulation of nine
representative cells in every input state with the kit's device models
agrees with the libraries within 7% at every corner that both have. It gives
a fast-to-slow factor of 31 at 125 C for the cells (the largest of the nine),
applied to every cell in its leakiest Liberty state. The memories' bit cell
arrays alone leak more in the simulation than their libraries give for the
whole macro, so the memories take the simulated arrays plus their libraries'
leakage scaled as logic.

.. include:: figures/worst_leakage.rst

The bound adds 3.68 mW to the fast run's 66.3 mW, 1.055 times its current.
``make worst-hot-em``, ``make worst-hot-ir`` and ``make worst-hot-idle``
apply it as a uniform scale, which is an estimate, because leakage lies where
the cells are and not where the activity is. In the standard cells the
leakage is 4.3% of their power, so the scale covers them. Around the survivor
memories the local ratio reaches about 1.2, where the supply segments are
below 30% of the limit.

.. list-table:: Worst-case corner against the targets, run r35 (commit fe5b6a6)
   :header-rows: 1

   * - Figure
     - Typical (r34)
     - Fast 1.32 V
     - With the hot leakage (estimate)
     - With the hot leakage and glitches (estimate)
     - Target
   * - Static drop at 1.25 times, VDD and VSS
     - 0.58%
     - 0.59%
     - 0.62%
     - 0.71%
     - at most 2%
   * - Worst supply segment at 1.25 times, VDD
     - 71.4%
     - 79.3%
     - 83.7%
     - 95.6%
     - at most 100% of half the LEF limit
   * - Worst supply segment at 1.25 times, VSS
     - 66.9%
     - 74.2%
     - 78.3%
     - 89.4%
     - at most 100% of half the LEF limit
   * - Idle standard-cell power
     - 7.0%
     - 7.0%
     - 10.8%
     - not computed
     - at most 15% of the read's

Note that the margin left with both estimates, 4.4% on the worst VDD
segment, is smaller than either estimate's own uncertainty. The worst
segments are cell pin fingers, so a later layout should keep the analysis's
lumped nodes off them or widen the fingers' rails, and the glitch share near
them is lower than the average applied (see below).

Glitch power
------------

The sign-off's power check takes its activity from a run of the final netlist
without cell delays, so glitch power is left out. ``make check-glitch-power``
writes an SDF of the final netlist at the fast corner (1.32 V, -40 C, the
fast SPEF and the function constraints), runs 4,000 core cycles in the middle
of the sustained read twice, once without delays and once with the SDF
annotated, and analyses both windows at the fast corner. Glitch power is the
difference. The testbench passes with the delays, and no timing check fires.

.. include:: figures/worst_glitch.rst

The sequential part is internal power of the flip-flops from glitches on
their D pins. The clock tree has none, and memories and pads change by less
than 0.1 mW. Note that the memories are timed at their pins only, that the
53 signal bond pads take no interconnect delay, and that a pulse shorter than
a cell's delay is swallowed at its output while every change that remains is
counted as a full swing. The check fails if glitch power exceeds 25% of the
core's read power.

With the glitch share added to the hot leakage bound, the core current is
1.21 times the fast run's (``make worst-glitch-em`` and ``make
worst-glitch-ir``, estimates). The worst VDD segment is then at 95.6% of half
the LEF limit, the worst VSS segment at 89.4%, and the drop 0.71% on each
rail, at 1.25 times. The glitch share is applied to every segment alike. Near
the worst VDD segment the glitch power of the cells around it is 3% to 7% of
their read power, against the 15% applied, so the figure is a bound there.

I/O supplies
------------

The pad ring's drivers run from IOVDD and IOVSS, which feed no logic cell or
memory, so the sign-off's IR check leaves them out. ``make check-io-supply``
analyses them from the testbench's activity of every output and the kit's
pad data, and ``make check-io-bounce`` judges the decision group switching
together. Both write ``io_supply.rpt`` in the layout's build folder.

Each of the 24 outputs drives a 10 pF board load through a 30 mA pad. Its
average current from IOVDD is the load's charge on each rising edge plus the
pad's own internal energy from its Liberty (the ``pad`` pin's arcs on
``iovdd``, at 10 pF). The peak comes from a transient simulation of one
driver with the kit's device models, which is an estimate. At 3.6 V the
outputs draw 9.29 mA in the sustained read (8.25 mA at 3.3 V), 3.61 mA of it
in ``dec_clk``. One driver peaks at 34.0 mA on IOVDD and 41.3 mA on IOVSS at
the fast corner and -40 C, and at 22.4 mA and 26.8 mA at the typical corner,
3.3 V and 25 C (run r35).

The ring model joins the IOVDD and IOVSS rails of every pad, filler and
corner cell as drawn in the kit's pad LEF (Metal3 to TopMetal2, each layer by
its sheet resistance), feeds each net at its four supply pads and loads it at
each driver. At 1.25 times the 3.6 V average, the busiest pad
(``iovss_e0``) carries 6.3 mA and the worst rail segment, beside
``dec_clk``, is at 0.77% of half its LEF limit. The static drop along the
ring is at most 0.14 mV on IOVDD (at ``dec_data[2]``) and 0.11 mV on IOVSS
(at ``dec_data[4]``), with the pads held ideal. The sources are ideal and at
one potential, so the current goes to the two east pads of each net, which
flank the decision bus, and the pads beyond them carry none. The model
leaves out the vias inside the pad cells, the bond wires and the input pads'
own current. The corner cells' inner rails are not drawn in the LEF and are
taken as an L of the edge rails' widths. They carry at most 0.19 mA.

When ``dec_data[7:0]``, ``dec_valid`` and ``dec_clk`` switch together, the
two east pads of each net carry the group's current. With 5 nH of package and
bond wire per supply pad (the board's assumption in the integration notes), a
simulation of the ten drivers and the two pads' IOVDD and IOVSS cells, with
their clamps, gives 1.53 V of IOVSS bounce and 0.71 V of IOVDD droop. The
single driver's steepest edge times ten gives 2.76 V on ``iovss_e0`` by
L di/dt, an upper estimate. The check holds the bounce to 10% of the 3.3 V
supply (0.33 V), within the 0.4 V noise margin of a quiet low output at a
3.3 V CMOS receiver, so it fails on release 1.3.

The check also runs the group in other set-ups, unjudged:

.. list-table:: Decision group switching at the fast corner, what if, run r35
   :header-rows: 1

   * - Set-up
     - IOVSS bounce (V)
     - IOVDD droop (V)
   * - Two pads of each net at 5 nH (the layout)
     - 1.53
     - 0.71
   * - The same with 16 mA drivers
     - 1.52
     - 0.81
   * - Four pads of each net at 5 nH
     - 1.09
     - 0.45
   * - Four pads and 1 nF on the die
     - 0.49
     - 0.48
   * - Four pads and 10 nF on the die
     - 0.43
     - 0.37
   * - Twelve pads of each net at 5 nH
     - 0.46
     - 0.23
   * - Two pads of each net at 1 nH
     - 0.48
     - 0.22
   * - Two pads of each net at 0.5 nH
     - 0.24
     - 0.12

The bounce follows the return path's inductance, not the drivers' strength.
Decoupling on the die, a change that a supply-only release could make with
the kit's MIM capacitors, does not meet the limit even at 10 nF, several
square millimetres of capacitor. So no supply-only change was made.

Release 1.4 uses 16 mA pads on the 19 outputs timed against ``dec_clk`` and
4 mA pads on ``scan_out`` and ``spi_miso``. The check reads each output's
driver from the netlist and models each of the kit's 4, 16 and 30 mA cells
with its own Liberty energy and driver simulation, and it stops on any other
output cell. With release 1.4's own activity (``make pads-io-supply``, run
r38) the outputs draw 6.97 mA at 3.6 V (6.34 mA at 3.3 V), the busiest pad
carries 4.8 mA and the worst rail segment is at 0.59% of half its LEF limit,
at 1.25 times. One 16 mA driver peaks at 23.4 mA on IOVSS at -40 C, with
0.096 A/ns against the 30 mA cell's 0.098 A/ns, so it nearly halves the
current and keeps the edge rate. The decision group in the same deck
(``make pads-io-bounce``) gives 1.52 V, because the deck launches the group
at one instant, and fails. The ring model below, with the timed launches,
gives 0.368 V.

These set-ups hold only the group's own pads. ``make check-io-victims`` (run
r36) models the whole ring instead: every ring cell with the kit's devices,
the rails between them, all 18 supply pads behind their package, and every
group that switches on one core edge. There the four IOVSS pads share the
current within 0.02 V of each other, and the decision group gives 0.59 V,
the decision bus, gain code and status together 1.15 V, and scan shift
1.44 V, each as the IOVSS rise above the board's ground. With the rails made ideal the together case moves by 4 mV, so no
placement of the four pairs can help. The run also judges the receivers,
and the integration notes (Simultaneous switching) give the verdicts and the
inductance that your package must hold to.

Updating the figures
====================

The tables and the IR map are written by ``scripts/doc_figures.py`` and
``scripts/ir_map.py`` from a sign-off folder. After a whole sign-off run and
``make check-power``, which makes the idle report, you regenerate them and
check every page with::

    make doc-figures DOC_SIGNOFF=build/signoff/holmium_rdc-pads \
        DOC_IDLE_REPORT=build/holmium_rdc_pads/power/idle_power.rpt DOC_RUN=r38 DOC_COMMIT=b000e1f

The figures are release 1.4's, from its sign-off run with ``--record`` and
``make pads-layout-checks``, which makes the idle report.

The worst-corner tables (``worst_*.rst``) come from the worst-case
configuration's run, after ``make worst-checks``, which makes the idle
report, the leakage bound and the glitch power, and ``make corner-ratios``
writes the library ratios from the typical run's power table::

    make worst-doc-figures DOC_RUN=r35 DOC_COMMIT=fe5b6a6
    make corner-ratios

The run and commit that you give are printed in every table's title. Set
``DOC_SIGNOFF`` and ``DOC_IDLE_REPORT`` to use another run's folders.
