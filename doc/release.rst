=======================
Holmium-RDC release 1.0
=======================

Release 1.0 is the PRML read-channel chip ``holmium_rdc`` in IHP SG13G2 at
133.33 MHz, on a die of 2,193 um square with 71 pads and eight SRAMs. It is
built from commit 5a629aa. Every figure below comes from run r18 on that
commit unless the text names another run: ``make signoff`` from an empty build
folder, then ``signoff run signoff/holmium_rdc.toml --release`` on the same
build. Later commits add documents, run records, the layout picture and
targets that report or check outside ``make signoff``. The design,
constraints, flow and views are those of the release commit.

Verdict
=======

The release is **not signed off**. The whole sign-off run in ``make signoff``
ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
    not applicable: frozen, levels, faults

and the release run, which takes no pending row, ended::

    SIGNOFF FAIL holmium_rdc (not signed off): 30 passed; failed: routing;
    not applicable: frozen, levels, faults

One item is open in both:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Status
   * - ``routing:top_layer``
     - Open, listed in signoff/pending as a fault of the check (a ``tool:``
       row). It counts the 53 signal port shapes on the bond pads as nets
       above Metal5. A pad ring must put those shapes on TopMetal2, and no
       routed signal wire lies above Metal5. Version 1.6d of the sign-off
       command, tried again before r18, still reports it.
       ``make check-signal-layers`` stands in and passes.

Every other check of the sign-off passed in both runs: lock, design, bench,
coverage, mutants, gate-level simulation, equivalence, RTL comparison,
structure, crossings, placement, memories, grid, antennas, timing in func,
bist, shift and capture at the slow, typical and fast corners (slack, clocks,
electrical, SDC, constraints, exceptions, parasitics), power, IR drop, DRC
with the density rules, LVS, the goals, the record of figures and the
hand-off views (``rebuilt``).

Every own check of the project passed in r18. Every bad-input twin failed as
it must but one: ``make check-start-states-fails``, whose bad RTL (the LMS
guard on a read's first pair removed) reads cleanly with the zone presets of
this release. It is a listed miss, and ``make signoff`` therefore exits
non-zero. The start-state check's second bad input, the loop filter's
integrator without reset or restart, fails it as it must.

Views
=====

``make views`` builds the views from the final database into
``build/holmium_rdc/views/``. The LEF and the three Liberty files are committed
under ``views/``, and every whole sign-off run holds them to the rebuilt ones.
The integration notes say how each view is built and checked.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Committed
   * - GDS with seal ring and fill
     - ``holmium_rdc.gds``
     - no, built
   * - LEF abstract of the die
     - ``holmium_rdc.lef``
     - yes
   * - Liberty at slow, typical and fast
     - ``holmium_rdc_{slow,typ,fast}.lib``
     - yes
   * - Netlist, with and without supply pins
     - ``holmium_rdc_pg.v``, ``holmium_rdc.v``
     - no, built
   * - SPEF at each extraction corner
     - ``holmium_rdc_{slow,typ,fast}.spef``
     - no, built
   * - SDC of each mode
     - ``holmium_rdc_{func,bist,shift,capture}.sdc``
     - no, built

Figures
=======

Figures of run r18 (commit 5a629aa) against the specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Limit
     - r18
   * - Setup slack, worst mode and corner
     - 0 ns or more at 7.5 ns
     - +0.485 ns (bist, slow); +0.777 ns in func
   * - Hold slack, worst
     - 0 ns or more
     - +0.091 ns (fast)
   * - Clock insertion from the pad, slow
     - 3.5 ns or less
     - 1.874 to 1.983 ns
   * - Forwarded port registers against the divider
     - within 0.15 ns
     - +0.057 ns
   * - Sustained read
     - 1.42 bits a cycle or more
     - 1.4252
   * - Instances
     - about 31,000
     - 30,618 synthesized, 38,107 placed (58.4%)
   * - Die
     - at most 5,198,400 um2
     - 2,193 um square, 4,809,249 um2
   * - Power, sustained read (estimate)
     - reported
     - 82.74 mW: standard cells 49.65 (clock 11.91), memories 3.57, pads
       29.52
   * - Idle standard-cell power (estimate)
     - 15% of the read or less
     - 7.3% (3.62 of 49.65 mW)
   * - Static IR drop at 1.25 times (estimate)
     - 2% per rail
     - 0.62% VDD, 0.60% VSS
   * - Supply current density at 1.25 times (estimate)
     - half the LEF DC limit
     - worst Metal1 at 60% of the halved limit; none over
   * - DRC, LVS
     - clean, no waiver
     - 0 markers with density rules; LVS clean
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20
   * - Coverage
     - 90% of lines and branches
     - 97.1% of lines, 96.3% of branches

The power guide and the integration notes carry the full tables of this run,
generated by ``make doc-figures DOC_RUN=r18 DOC_COMMIT=5a629aa``.

Estimates
---------

These figures rest on a typical-only or abstract model, and are estimates:

* Power (82.74 mW) and idle power are computed at the typical corner only, from the
  testbench's workload activity. Pad power uses the I/O Liberty's typical
  view, and the SRAMs' power their Liberty tables.
* Static IR drop and supply electromigration are computed from that typical
  power at 1.25 times, with no dynamic drop. IOVDD and IOVSS are not analysed,
  so their current is only a bound.
* The SRAMs, pad cells and bond pads are checked as abstracts. The sign-off's
  DRC and LVS do not look inside them.
* The Liberty views carry no derate, and drop the exceptions that end at
  ports. Their port slacks lie 25 to 155 ps below the sign-off's in r18,
  because the router's extraction gives about 4% more capacitance.

Extra DRC rules
===============

The sign-off's DRC leaves out the kit's extra rules at this size, and the
release run says so. ``make extra-drc`` ran them once, outside CI, on the GDS
of run r18, with every table but density (75 minutes). Every marker is inside
a kit cell or from a recommended rule, and none is fixed:

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - Rule
     - Where
     - Markers
     - Reason
   * - M2.c1
     - SRAM row decoders (kit)
     - 12
     - inside the kit's memory, not changed
   * - metal1_pin_Offgrid
     - preset SRAMs and output pad cells (kit)
     - 1,312
     - the kit's own Metal1 pin shapes lie off the 5 nm grid: 1,024 markers
       in the two single-port memories, 288 in the 24 output pads
   * - Pad.kR
     - bond pad (kit)
     - 576
     - recommended; TopVia2 under the opening of the kit's bond pad
   * - Pad.fR_M2 to Pad.fR_TM2
     - bond pads and pad cells
     - 937
     - recommended 7 um exit length of each metal from a pad, where the kit's
       bond pad abuts the kit's pad cell
   * - Pad.d1R
     - bond pads and pad cells
     - 111
     - recommended 11.2 um from an opening to active area, where the bond
       pads abut the pad cells
   * - Pad.dR
     - bond pads
     - 4
     - recommended 25 um to the seal ring for wedge bonding; the die keeps
       the 7.5 um of Pad.d

Known weaknesses
================

* The envelope's low-amplitude corners are not met with margin. The
  reference model reads every zone at all 32 corners with the seed set that
  the presets were fitted on (run r12), but over 22 more seed sets 13 of
  11,264 corner reads failed, every one at amplitude 0.85 (runs r12 and
  r19), that is 13 of the 5,632 reads at that amplitude, about one in 430.
  Retry a sector that fails at low signal amplitude. The AGC round trip through the VGA and the ADC is not
  in the model (review row A5).
* A read gate that rises later than the preamble's start shortens the
  acquisition phase's room, and is outside the stated envelope and untested.
* Two mutants survive (r18): the preset read-data register enable, which no
  port can see and which the equivalence checker could not prove equal in
  its time budget, and the baseline's soft-reset value of ``sample0``, which
  its valid bit masks (reasoned, not proved).
* The sign-off's RTL comparison is not a full proof: 408 of 14,891 compare
  points, decision bits of the add-compare-select, rest on 20,000 random
  cycles (r18).
* The start-state check's first bad input no longer fails it (see Verdict).
* The crossing check verifies the pad reset's synchronizer chains by
  structure. It takes the pad reset into the SPI frame logic and into the test
  modes, the held read word and chip select on their written reasons; the
  testbench's crossing assertions cover the read word and chip select.
* The pad openings keep the 7.5 um minimum of Pad.d to the seal ring, which
  suits ball bonding. Wedge bonding needs 25 um and a die of 2,228 um.
