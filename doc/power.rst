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
comes from a simulation without cell delays, so glitch power is left out, and
that no other corner is analysed.

Static IR drop
==============

The static drop must stay within 2% of the supply on each rail at 1.25 times
the sustained read's power. Drop scales with current, so the sign-off holds
each rail to 1.6% at the read's own power, and ``make check-ir`` scales the
result by 1.25. The analysis feeds each net at the TopMetal2 shapes of its
five bond pads with ideal supplies, and takes every cell's and memory's power
from the read. The pads' own current is left out, and IOVDD and IOVSS are not
analysed, because they feed no logic cell or memory. The drop between your
regulator and the bond pads comes on top of these figures (see the
integration notes).

.. include:: figures/ir.rst

.. include:: figures/ir_vdd.rst

Supply current density
======================

Every core supply wire and via must carry at most half its LEF DC current
limit (DCCURRENTDENSITY AVERAGE in the kit's technology LEF) at 1.25 times the
read's current. ``make check-em`` takes every segment current of the IR
analysis, scales it by 1.25 and divides it by the narrowest width of merged
supply metal along the segment, or by the cuts of the via it stands for. The
table gives each layer's and via type's worst segment against the derated
limit.

.. include:: figures/em.rst

Segments that lie in cell, memory or pad pins have no width in the DEF and are
not held to the limit. The largest of them are in the pad cells' own pins,
which the kit's pad design covers. ``make check-em`` lists them for each net.

Updating the figures
====================

The tables and the IR map are written by ``scripts/doc_figures.py`` and
``scripts/ir_map.py`` from a sign-off folder. After a whole sign-off run and
``make check-power``, which makes the idle report, you regenerate them and
check every page with::

    make doc-figures DOC_SIGNOFF=build/signoff/holmium_rdc-metal POWER_DIR=build/holmium_rdc_metal/power \
        DOC_RUN=r34 DOC_COMMIT=2f4578d

The figures are release 1.3's, from its sign-off run with ``--record`` and
``make metal-layout-checks``, which makes the idle report.

The run and commit that you give are printed in every table's title. Set
``DOC_SIGNOFF`` and ``DOC_IDLE_REPORT`` to use another run's folders.
