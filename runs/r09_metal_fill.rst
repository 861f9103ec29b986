=========================
r09: metal fill over core
=========================

In the sign-off of r10 the final GDS failed the kit's minimum metal coverage
of 25% in every 800 x 800 um window (MFil.h) on Metal2 to Metal5. All other
DRC rules and LVS passed. The failing windows lie over the standard-cell
core::

    fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in holmium_rdc, (1200.00, 800.00) in holmium_rdc, (1200.00, 1200.00) in holmium_rdc and 2 more
    fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in holmium_rdc, (1200.00, 1200.00) in holmium_rdc

The kit's fill (filler.py) places 4 um squares at a 6 um pitch where there is
room and 1 um squares at a 3 um pitch elsewhere, at least 0.42 um from drawn
metal. In the core few free areas are wide enough for the large squares,
and the small ones cover a ninth of what they fill. In the window from (800, 800) to
(1600, 1600) um the router drew 14.7% of Metal2 and the kit's fill added
1.5%, while 31% of the window was free metal at least 1 um wide. Metal1 passed
with 26.9% in its worst window, which is little margin.

Fix
===

The kit's fill now runs with ``no_metal``, so it draws Activ, GatPoly,
TopMetal1 and TopMetal2 fill as before, and ``flow/metal_fill.py`` draws
Metal1 to Metal5 fill on datatype 22 in the top cell. For each layer and each
100 um tile it takes the area inside the seal ring and removes the following:

* drawn metal and pins, grown by 0.45 um (MFil.c is 0.42 um)
* fill already on the layer, grown by 0.5 um (MFil.b is 0.42 um)
* TRANS, grown by 1.05 um (MFil.d is 1.0 um)
* nofill, slit and NoMetFiller shapes
* the SRAM outlines, grown by 1 um, on Metal1 to Metal4 (the SRAMs draw no Metal5)
* a 0.25 um band along the tile's edges, so that fill of neighbouring tiles
  is at least 0.5 um apart

The free area is then filled with KLayout's ``fill_region_multi`` in the
order below. Each pass keeps its space from the fill of the earlier passes.

.. list-table::
   :header-rows: 1

   * - Shape (um)
     - Space (um)
     - Purpose
   * - 3 x 3
     - 2.0
     - open areas, at 36% coverage
   * - 1 x 5 and 5 x 1
     - 0.5
     - channels between routes, both directions
   * - 1 x 2 and 2 x 1
     - 0.5
     - shorter channels
   * - 1 x 1
     - 0.5
     - what is left

Placement is done in a scratch layout whose database unit is 5 nm, so every
fill box lands on the manufacturing grid. Two free polygons that nearly touch
are filled independently, and their boxes can then come closer than the
space. Any box whose 0.25 um halo overlaps another box's halo is therefore
dropped. The open-area squares are kept sparse because of the global maxima.
Metal5, with its wide straps, reaches 54.6% against the 60% limit (Mn.k). The
pad cells are filled like the rest, as the kit's fill did. In a trial that
kept fill out of the pad cells, Metal2 fell to 33.2% globally, under its
minimum of 35% (Mn.j).

Results
=======

The GDS stage was repeated by hand in ``build/h_fill``, with the same
commands as the flow, from the merged GDS of ``build/holmium_rdc``. The seal
ring and the kit's fill without metal took 14 min 12 s, almost all of it in
the Activ and GatPoly step, and the metal fill took 2 min 56 s on one thread.
The fill adds 692,000 boxes, and the GDS grows from 97 MB to 140 MB.

Coverage of the windows that failed, drawn metal plus fill, from an own
area count that matches the deck's figures. A window is named by its lower
left corner in um. The sign-off names its centre, 400 um further up and to
the right.

.. list-table::
   :header-rows: 1

   * - Layer
     - (400, 800)
     - (800, 800)
     - (800, 400)
     - (400, 400)
     - (1200, 800)
   * - Metal1
     - 26.9% / 38.3%
     - 28.4% / 38.6%
     - 28.4% / 38.0%
     - 26.9% / 38.0%
     - 28.4% / 37.6%
   * - Metal2
     - 17.0% / 27.5%
     - 16.2% / 27.0%
     - 21.7% / 30.2%
     - 21.0% / 29.6%
     - 22.4% / 30.1%
   * - Metal3
     - 17.0% / 30.6%
     - 16.9% / 30.3%
     - 22.4% / 33.2%
     - 20.9% / 32.3%
     - 23.7% / 35.4%
   * - Metal4
     - 16.8% / 35.0%
     - 15.5% / 34.7%
     - 22.6% / 37.7%
     - 22.0% / 37.9%
     - 23.9% / 39.0%
   * - Metal5
     - 24.5% / 40.1%
     - 22.9% / 40.1%
     - 28.0% / 42.3%
     - 28.2% / 42.0%
     - 28.9% / 42.9%

Each cell gives the coverage before / after. The highest windows and the
global densities, which the deck reports for the whole die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Highest window before
     - Highest window after
     - Global before
     - Global after
   * - Metal1
     - 48.2%
     - 46.3%
     - 42.30%
     - 43.83%
   * - Metal2
     - 45.7%
     - 42.7%
     - 38.09%
     - 38.30%
   * - Metal3
     - 54.4%
     - 56.3%
     - 45.93%
     - 51.02%
   * - Metal4
     - 54.8%
     - 57.1%
     - 46.14%
     - 52.86%
   * - Metal5
     - 54.0%
     - 57.8%
     - 47.99%
     - 54.57%

The window limits are 25% and 75%, and the global ones 35% and 60%. Activ
(44.22%) and GatPoly (18.73%) are unchanged.

DRC
===

The kit's main deck without the extra rules (``run_drc.py
--disable_extra_rules --mp=4 --density_thr=4``) took 22 min 7 s on the filled
GDS. Its density table gave no marker. Before the fix, the same table
(``--density_only``) had failed M2Fil.h to M5Fil.h in the windows above. The
deck found no fault of the fill, and left only markers that come from the
kit's cells::

    Violated rules are : {'Pad.fR_TM2', 'Pad.fR_TM1', 'Pad.fR_M3', 'metal1_pin_Offgrid', 'Pad.fR_M2', 'Pad.fR_M4', 'Pad.fR_M5'}

The 937 Pad.fR markers are where a bond pad meets its I/O cell, which the
sign-off notes and does not count. The 1,312 metal1_pin_Offgrid markers are
vertices of Metal1 pin shapes inside the SRAMs' word-line drivers and the
I/O cells' clamps. An own count finds the same 1,312 off-grid vertices on
that layer in the unfilled GDS.

An own check of the fill alone found no box narrower than 1 um or wider than
5 um, no two boxes closer than 0.42 um, none closer than 0.42 um to drawn
metal, and no vertex off the 5 nm grid.

The sign-off's DRC group, run alone with 3 cores on a scratch copy of the
project whose final GDS was the filled one, passed in 9 min 10 s::

    PASS  drc          3 of 3 items passed, 549 s
        note: not counted: 937 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Unchecked
=========

LVS was not run on the filled GDS. The fill is on the kit's fill datatype,
as before, but there is now more of it and it is stored as flat boxes, so the
extraction may take longer. The kit's extra rules, which hold the fill's
width, space and space to TRANS (MFil.a1, MFil.b, MFil.d), were not run. The
own check above covers the first two. The GDS rule itself was not run by make. Its
commands were run by hand with the same arguments, and ``make -n`` prints
the rule as intended. The worst window on Metal2 now
has 2 points of margin, and a layout with more congested Metal2 routing in
the core can fall under 25% again.
