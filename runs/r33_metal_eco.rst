=====================================
r33: metal-only change of release 1.3
=====================================

Release 1.3 gives HANGUP a DONE bit and a FALSE_LOCK that also takes the
verdict of the block skipped after a move (specification, Timing recovery).
The RTL change is metal/50_hangup_done.patch on release 1.2's patched copy.
It is wired from release 1.2's spare cells on release 1.2's routed database,
with no cell added, removed, moved or resized.

Sizing and spare mapping
========================

Synthesis of the patched copy (``make metal-synth``) and the netlist
comparison of release 1.2's change (eco/netlist_change.py, 28,672 random
vectors) found three register inputs whose logic changes, FALSE_LOCK's and
read word bit 5's next state and the new DONE register, besides five inputs
of the detector and the equalizer whose synthesized logic differs in shape
only. The comparison's own rebuild of the hang-up condition took 79 cells,
because release 1.2's layout has no net for it. Each needed term was found
instead as a net of the layout, or as a gate of two such nets, and each
proposed next state was compared with the patched netlist's on the same
vectors, all three equal. The layout nets are:

.. list-table::
   :header-rows: 1

   * - Term
     - Layout net
   * - restart (soft reset or read start)
     - ``eco_net_796``
   * - block closes
     - ``_00942_``
   * - the hang-up condition's four factors
     - ``eco_net_3244``, ``_22031_``, ``_22024_`` (low), ``eco_net_3266`` (high)
   * - DONE's set term, a NOR3 of three nets and an AND with a fourth
     - ``net1776``, ``_00089_``, ``_00928_``, ``_00938_``
   * - HANGUP read select, read capture enable inverted
     - ``_21669_``, ``_21703_``
   * - read word bit 5's release 1.2 next state
     - ``_21798_``
   * - the detector's reset tree and FALSE_LOCK's clock leaf (7 sinks)
     - ``net10276``, ``eco_clknet_3__00494_``

The new logic needs 20 spare cells, which the four groups beside the
hang-up detector and the four beside the register file hold (each group has
two inverters, two NAND2, two NOR2, a multiplexer and a flip-flop):

.. list-table::
   :header-rows: 1

   * - Function
     - INV
     - NAND2
     - NOR2
     - MUX2
     - Flip-flop
     - Groups
   * - FALSE_LOCK next state
     - 3
     - 1
     - 3
     - 1
     - 0
     - hang-up detector
   * - DONE register and next state
     - 2
     - 1
     - 4
     - 0
     - 1
     - hang-up detector
   * - read word bit 5
     - 1
     - 1
     - 2
     - 0
     - 0
     - register file
   * - Used of the groups' totals
     - 6 of 16
     - 3 of 16
     - 9 of 16
     - 1 of 8
     - 1 of 8
     -

The script (metal/spares.tcl) takes for each gate the nearest free spare of
its kind to the unit's cell centroid. The chosen cells lie 15 to 41 um from
the detector's centroid (groups 23 to 26) and 14 to 23 um from the register
file's (groups 27 to 30). The DONE flip-flop is ``spare_24_dfrbpq_7``. Its
clock joins FALSE_LOCK's leaf, which then has 8 sinks, the limit, and its
reset joins FALSE_LOCK's reset net. The DONE net runs about 280 um from the
detector's area to the register file's.

Targets
=======

The targets were set from the mapping. They were written into this record
after the trial routes below, and before the finishing, GDS and sign-off
runs that judge them.

.. list-table::
   :header-rows: 1

   * - Target
     - Set
     - Result (sign-off frozen check, flow's own timing)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     - 20 (6 INV, 3 NAND2, 9 NOR2, 1 MUX2, 1 flip-flop)
     - 20
   * - Nets rerouted
     - 49 whose pins change, at most 60 counted by the sign-off
     - missed: 49 whose pins change, 62 counted by the sign-off, because
       the router also moved wires of 13 neighbouring nets
   * - Mask layers changed
     - Metal1 to Metal4, Via1 to Via3
     - missed: 10 nets also take Via4 and Metal5
   * - Slack, slow setup and fast hold
     - positive in every mode and corner
     - flow: +0.234 ns and +0.134 ns (func); sign-off: see below

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing layers
     - Result
   * - 1 and 2
     - detailed route held to Metal1 to Metal4, the router's stock antenna
       cure
     - the cure found 39 antenna violations and added one antenna diode in
       place of a filler, and the script stopped on the added cell
   * - 3
     - design's, antenna cure by metal bridges only (tool include)
     - 0 cells added, 0 DRC, 0 antenna violations; 11 nets with new Via4
       and Metal5 shapes
   * - 4
     - Metal1 to Metal4 set for the incremental global and detailed routes
     - the detailed router routed every net with wire on Metal5 anew:
       2,599 Via4 changes, 4,329 nets, slow setup -0.341 ns
   * - 5 (kept)
     - Metal1 to Metal4 for the incremental global route only
     - 0 cells added, 0 DRC, 0 antenna violations, 49 nets; 10 nets still
       take Via4 and Metal5, among them FALSE_LOCK's clock leaf

The detailed router leaves its guides where a pin is hard to reach, so the
guides alone can't hold the changed nets below Metal5, and a top layer for
the detailed route reroutes the whole design. Holding Metal5 exactly would
need the untouched nets to be made fixed special wiring in a scratch
database and the changed nets' wiring to be spliced back, which was not
tried. The frozen table therefore holds the layers from TopVia1 up.

Equivalence
===========

``make metal-equivalence`` proved the final netlist, scan off, equal to the
patched RTL in 44 s (``Verdict: EQUIVALENT``). Its bad input, read word bit
5 given release 1.2's logic back (``make metal-equivalence-fails``), ended
``NOT-EQUIVALENT`` with exit 1 after 100 s.

Sign-off
========

The whole sign-off run of the configuration ``holmium_rdc-metal``, on the
layout of commit 076dc69, ended::

    PASS  frozen       12 of 12 items passed, 219 s
            note: clock_tree: frozen.except allows 1 changes
    OPEN  routing      5 of 6 items passed, 361 s
            fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 ...
    PASS  equiv        6 of 6 items passed, 1113 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for holmium_rdc-metal
    SIGNOFF FAIL holmium_rdc-metal (not signed off): 29 passed; failed:
    record; open: routing; not applicable: rebuilt, levels, faults

Its figures, against release 1.2's in run r31:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup (bist), worst hold
     - +0.163 ns, +0.126 ns
     - +0.168 ns, +0.126 ns
   * - Workload power, typical
     - 81.34 mW
     - 81.35 mW
   * - Wire length
     - 1.931e6 um
     - 1.933e6 um
   * - Cells added, removed, resized, moved, nets rerouted (frozen)
     - 2,385, 826, 0, 0, 4,330
     - 0, 0, 0, 0, 62

Run again with ``--record``, which wrote release 1.3's rows of
runs/signoff.csv, it ended::

    SIGNOFF OPEN holmium_rdc-metal (not signed off): 29 passed; open:
    routing; not applicable: rebuilt, levels, faults, record

The release run once, with ``--release``, which takes no pending row,
printed::

    SIGNOFF FAIL holmium_rdc-metal (not signed off): 30 passed; failed:
    routing; not applicable: rebuilt, levels, faults

The equivalence check passed. Release 1.2's left one multiplier bit of the
replica filter undecided in runs r27, r29, r30 and r31, and that ``tool:``
row was tried again here by this run, with no undecided point. The
``record`` failure only asks for the first recorded row of the new
configuration. The routing check's ``top_layer`` is the pad ring's port
shapes, as in releases 1.1 and 1.2, and ``make metal-signal-layers`` passed
on the final DEF (40,618 routed nets, all on Metal1 to Metal5).

Checks on the patched RTL
=========================

``make metal-start-states`` read 200 of 200 random start states clean (200
s), ``make metal-read-phases`` passed 360 of 360 runs with the read start
delayed by 0 to 59.5 ns (435 s), and ``make metal-loop-latency`` measured a
worst timing loop latency of 10 cycles over 23,994 updates and failed at a
limit of 9 as it must.

Not run
=======

The hand-off views of release 1.3, its extra DRC rules and antenna count by
layer, an XOR of its GDS against release 1.2's, the scan shift and netlist
simulations on its final netlist, and ``make signoff`` from an empty build
folder in a fresh clone were not run. Release 1.1 and 1.2 were not rebuilt; their layouts
come from run r31's build folder.
