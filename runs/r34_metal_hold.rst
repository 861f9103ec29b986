=========================================================
r34: release 1.3 with every other wire held, and its fill
=========================================================

Run r33 left two of release 1.3's targets missed: the router took 10 of the
changed nets up to Metal5, and it moved the wires of 13 neighbouring nets, so
the sign-off counted 62 rerouted nets against 60. This run is the third
attempt at the mask layers, by the method that run r33 named and had not
tried: the changed nets are routed in a scratch database in which every other
wire is fixed metal, and their wiring is spliced back. It also keeps release
1.2's metal fill where no wire changed, which run r33 had redone everywhere.

The flow
========

``make metal-eco`` now has three change steps, each a script of the router's
commands, with a saved database or file after each:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Saves
   * - Wire the spares, move the two register inputs, list the 49 nets whose
       pins changed; take the wire off each net that is new or lost a pin
     - metal/spares.tcl
     - change/1_connect.odb and .def, changed_nets.txt, branch_pins.txt
   * - Read the DEF into a scratch database, make every other routed net a
       special net whose shapes are its old segments and vias, and route on
       Metal1 to Metal4 alone
     - metal/hold.tcl
     - changed_wires.tcl (the wiring, step by step), hold_drc.rpt
   * - Build each changed net's wire again in 1_connect.odb, append each
       branch to its net's kept wire, check antennas
     - metal/splice.tcl
     - change/2_route.odb, splice.rpt

A net that only gained pins (15 nets, 16 new pins) keeps its wire whole. In
the scratch database each new pin becomes a branch: a net of its own, from
the pin to a pin placed on the centre line of the nearest segment of the
kept wire on Metal2 to Metal4. The pin is as long as the layer's minimum area
needs (0.72 um on Metal2 to Metal4), the held wire is cut open a spacing
beyond it at each side, and the cut may hold no other shape of the net. The
branches reach from 2.9 to 180 um; the longest joins ``_00089_``, a net of
3 um in release 1.2 whose new sink lies by the hang-up detector. The four
changed nets that have Metal5 wiring in release 1.2 (``eco_net_796``,
``net10276``, ``net1776`` and FALSE_LOCK's output) all only gained pins, so
they keep it. The other 34 changed nets are new or lost a pin and are routed
anew; two of them (``eco_net_3274`` and ``spare_24_low1``) are left with one
pin and no wire.

The scratch database is not saved: the router's patches of odd size can't be
written back as special wires (see tools/README.rst). It is not the
release's database.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router result
   * - 1
     - every changed net routed anew
     - 1 short, FALSE_LOCK's inverter ``spare_24_inv_0``: its output pin lies
       under the Metal2 wire of clock leaf ``clknet_leaf_68__00494_`` at x
       1006.56 um, which the run holds
   * - 2
     - ``spare_24_inv_0`` left out of the mapping
     - 0 violations, 49 nets on Metal1 to Metal4; but the GDS fill step
       found Metal5 changed, since the four nets above lost their Metal5
       wires
   * - 3 to 5
     - nets that only gained pins keep their wire and take branches; pin
       length and grid of the branch ends
     - 26, then 10, then 1 violation: the held pieces beside the cut were
       under minimum area, the ends were off the 5 nm grid, and one spacing
       fault at ``spare_24_inv_1``, whose output pin lies under the Metal2
       jog of ``_12497_`` at y 885.78 um
   * - 6 (kept)
     - ``spare_24_inv_1`` also left out
     - 0 violations in 6 s; 32 nets routed, 16 branches, 0 antenna
       violations, layers Metal1 to Metal4 and Via1 to Via3

Both inverters that were left out are listed with their reason in
metal/spares.tcl. The mapping keeps 20 spares from the same groups as in run
r33 (23 to 26 beside the hang-up detector, 27 to 30 beside the register
file); the inverters are now ``spare_23_inv_1``, ``spare_25_inv_0``,
``spare_25_inv_1``, ``spare_26_inv_0``, ``spare_26_inv_1`` and
``spare_28_inv_0``, 14 to 43 um from their unit's centroid.

Fill
====

The metal fill (flow/metal_fill.py) now takes an earlier layout's GDS and the
list of changed layers. On a changed layer it keeps the earlier fill in every
tile whose reach holds no changed wire or pin, and fills the others again; on
any other layer it keeps all the earlier fill and stops if a wire of that
layer changed. Release 1.3 kept release 1.2's fill in all but 3, 7, 9 and 8
tiles of 100 um on Metal1 to Metal4, and all of it on Metal5. Given
``Metal1 Metal2 Metal3`` alone as the changed layers, the script stopped with
``Metal4 is not a changed layer, but 91 of its shapes changed``, exit 1.

That probe first ended silently with exit 0: KLayout ends a script that
calls ``sys.exit`` with a message with status 0 and prints nothing. The GDS
merge's check for cells without layout, the layout picture and the pad
pairs had the same fault. They now raise an error, which ends KLayout with
status 1 and the message.

``make metal-gds-xor`` (scripts/gds_xor.py) compares release 1.3's GDS with
release 1.2's, all 57 layers and datatypes, by XOR of their flattened shapes.
It passed in 311 s: only GDS layers 8, 10, 19, 29, 30, 49 and 50 (Metal1 to
Metal4, Via1 to Via3) differ, and their fill differs in 21 tiles, each
reached by a changed wire of the layer. Its bad input, release 1.1's GDS
against release 1.2's, failed on 8 layers, Activ first. Run r33's GDS,
compared with it once by hand, failed on Via4 and Metal5.

Targets
=======

The targets are run r33's, set from the spare mapping.

.. list-table::
   :header-rows: 1

   * - Target
     - Set
     - Result (sign-off frozen and routing checks)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     - 20 (6 INV, 3 NAND2, 9 NOR2, 1 MUX2, 1 flip-flop)
     - 20
   * - Nets rerouted
     - 49 whose pins change, at most 60 counted by the sign-off
     - met: 49 by the sign-off's count
   * - Mask layers changed
     - Metal1 to Metal4, Via1 to Via3
     - met: the frozen check holds Via4, Metal5 and the top layers, and the
       GDS comparison finds no other layer changed
   * - Slack, slow setup and fast hold
     - positive in every mode and corner
     - met: +0.162 ns and +0.126 ns (bist)

Sign-off
========

The whole sign-off run with ``--record``, on the layout that commit 2f4578d builds,
ended::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       14 of 14 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 ...
    PASS  equiv        6 of 6 items passed
    SIGNOFF OPEN holmium_rdc-metal (not signed off): 30 passed; open:
    routing; not applicable: levels, faults, record

The release run once, with ``--release``, at commit cbaa34b, printed::

    PASS  record       24 of 24 items passed
    SIGNOFF FAIL holmium_rdc-metal (not signed off): 31 passed; failed:
    routing; not applicable: levels, faults

The ``top_layer`` item was tried again with sign-off 1.6d (``--only
routing``) before the change: it still counts the 53 bond pads' port shapes
on TopMetal2, and no signal wire lies above Metal5 (0 um on TopMetal1 and
TopMetal2). Release 1.2's ``equiv`` row, one undecided multiplier bit, did
not recur in either run, as in run r33.

Worst slack of each mode and corner, release 1.2's release run (r31) before
and this release run after, printed by scripts/slack_table.py:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - bist
     - fast_1p32V_m40C
     - +1.154
     - +1.154
     - +0.126
     - +0.126
   * - bist
     - slow_1p08V_125C
     - +0.163
     - +0.162
     - +0.372
     - +0.372
   * - bist
     - typ_1p20V_25C
     - +1.142
     - +1.142
     - +0.232
     - +0.232
   * - capture
     - fast_1p32V_m40C
     - +25.868
     - +25.868
     - +0.126
     - +0.126
   * - capture
     - slow_1p08V_125C
     - +20.316
     - +20.316
     - +0.372
     - +0.372
   * - capture
     - typ_1p20V_25C
     - +23.983
     - +23.983
     - +0.232
     - +0.232
   * - func
     - fast_1p32V_m40C
     - +1.154
     - +1.154
     - +0.126
     - +0.126
   * - func
     - slow_1p08V_125C
     - +0.356
     - +0.356
     - +0.372
     - +0.372
   * - func
     - typ_1p20V_25C
     - +1.142
     - +1.142
     - +0.232
     - +0.232
   * - shift
     - fast_1p32V_m40C
     - +25.868
     - +25.868
     - +0.126
     - +0.126
   * - shift
     - slow_1p08V_125C
     - +20.316
     - +20.316
     - +0.372
     - +0.372
   * - shift
     - typ_1p20V_25C
     - +23.983
     - +23.983
     - +0.232
     - +0.232

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r31)
     - Release 1.3, r33
     - Release 1.3, r34
   * - Workload power, typical
     - 81.34 mW
     - 81.35 mW
     - 81.35 mW
   * - Wire length
     - 1.931e6 um
     - 1.933e6 um
     - 1.933e6 um
   * - Nets rerouted (frozen)
     - 4,330
     - 62
     - 49
   * - Layers changed
     - -
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal4, Via1 to Via3

Own checks on this layout
=========================

* ``make metal-equivalence``: ``Verdict: EQUIVALENT (exit 0)``, the proof in
  53 s.
* ``make metal-strict-antenna``, the kit's antenna rules counted layer by
  layer: ``strict_antenna: passed, no marker`` (15 minutes).
* ``make metal-extra-drc``, the kit's extra and recommended rules (98
  minutes): the kit's count is 703 markers of four rules, M2.c1 (12, all in
  the memories' row decoder cells), Pad.kR (576), Pad.d1R (111) and Pad.dR
  (4). Its merged report also holds Pad.fR_M2 to Pad.fR_TM2 (555, 71, 71,
  71, 71 and 98) and metal1_pin_Offgrid (1,312). Every rule and count equals
  that of release 1.2's run of the same rules in this build folder, so the
  change adds no marker; the rules are the kit's bond pad and pad cell
  recommendations, and the memories' own layout.
* ``make metal-layout-checks``, release 1.2's own layout checks on this
  layout (78 s, after the fresh clone's run): clock insertion 1.926 to 2.138
  ns at the slow corner, latest at FALSE_LOCK's register, and its bad input
  fails; every trunk wire at least twice the least width; EM within half the
  LEF limit at 1.25 times the current, the worst Metal1 at 56.4%; IR drop
  0.47%, 0.58% at 1.25 times; idle standard-cell power 7.0% of the read's
  (3.56 of 50.55 mW); the views within their limits at all three corners,
  and their bad input fails; the seal ring clearance met. The documents'
  figure tables and IR map were regenerated from this run's sign-off folder
  (``make doc-figures``).
* ``make metal-netlist``: the four scan chains shift (1,161 bits each, 0
  wrong), no output is unknown after reset, and the memory BIST passes; each
  bad input fails.
* ``make metal-views``: the hand-off views, committed in views/metal, which
  the sign-off's ``rebuilt`` check passed.

From an empty build folder
==========================

``make signoff`` ran in a fresh clone of commit cbaa34b beside the project,
with ``build/`` linked to an empty folder, so that the lock check read the
locked files. It built release 1.1 from synthesis to GDS and views, release
1.2's functional change and views, and release 1.3's metal-only change and
views, then ran the three sign-off runs and their own checks, in 148
minutes. It printed::

  SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
  not applicable: frozen, levels, faults
  SIGNOFF OPEN holmium_rdc-eco (not signed off): 30 passed; open: equiv,
  routing; not applicable: levels, faults
  SIGNOFF OPEN holmium_rdc-metal (not signed off): 31 passed; open:
  routing; not applicable: levels, faults
  signoff: release 1.1: sign-off command exit 0, own checks exit 2
  signoff: functional change: sign-off command exit 0, own checks exit 2
  signoff: metal-only change: sign-off command exit 0, own checks exit 0

Releases 1.1 and 1.2 gave run r31's verdicts, now with ``lock`` passing in
place of N/A, and their records passed (24 of 24 each). Their own checks
failed only on the listed misses of run r31: release 1.1's
``check-start-states-fails`` and ``check-read-phases-fails``, and release
1.2's ``eco-equivalence-fails`` (``INCONCLUSIVE``, exit 2). Release 1.2's
``equiv`` ``tool:`` row recurred on release 1.2, as in run r31. Release
1.3's own checks all passed, among them ``make metal-gds-xor`` and its bad
input; ``make metal-netlist`` and ``make metal-layout-checks`` came after
that commit and were run in the project's build only.

The three final DEFs and release 1.3's netlist equal the project build's
byte for byte. The GDS files differ in their header's date; release 1.3's,
compared with scripts/gds_xor.py and no layer allowed to change, gave 0 of
57 layers differing.

CI
==

``.ci/run`` in a fresh clone of commit 3b32222, with an empty home folder,
passed all 32 steps in 18 minutes 42 s. The later commits of this run add
make rules that CI does not run and change documents, whose ``make
doc-check`` passed in the project.
