=================================================
r30: the tool rows again, and the trunk kept wide
=================================================

The sign-off command's closing notes were corrected after its version 1.2,
so both ``tool:`` rows of release 1.2 were tried again, on run r29's build
and with the same command (signoff 1.6d), at commit c3f3186:

* ``signoff run signoff/holmium_rdc.toml --only routing`` printed the same
  item as before: ``fail top_layer: 53 nets above Metal5: adc_clk on
  TopMetal2 at 77.000 1096.000 um, ...``. The command's own description of
  the check says that ports count too, and a pad ring puts every signal
  port on a bond pad on TopMetal2, so the row stays.
* ``signoff run signoff/holmium_rdc_eco.toml --only equiv`` printed the same
  item as r29: ``1 of 4547 registers' next states are undecided:
  u_core.u_equalizer.u_replica_filter.product[40]``.

The undecided bit is small. A script that walks the fan-in of
``product[40]``'s D pin back to registers found 176 gates in the changed
RTL's netlist and 193 in the layout's netlist, and both read the same 16
registers: 8 bits of tap 2's LMS accumulator and 8 bits of the replica
filter's window. Only 65,536 input values exist, but the proof ends at its
conflict limit because the two netlists build the partial products in
different ways. The row stays, with ``make eco-equivalence`` standing in.

The clk trunk narrowed by the change
====================================

Run r29's layout failed ``make check-trunk-width`` at 3.65 um of
``clknet_0__00484_`` on Metal2. A script read each of that net's wire
shapes on each stage's database:

* Release 1.1's final database has four Metal2 shapes of
  ``clknet_0__00484_`` narrower than its rule, which the trunk check takes
  as pin stubs and joints. Over all trunk nets, the routing stage's own rule
  finds three narrowed pieces there: two on ``_00484_`` at the clock pad and
  one patch on ``clknet_0__00484_``.
* The change stage's routed database adds the piece from (1048.22,
  1330.735) to (1048.42, 1334.585) um. It lies over a leaf buffer of another
  clock net, in a row whose fillers the change had taken out. The change
  did not touch the trunk net. The detailed router reroutes neighbours'
  wires as well, and it rerouted this one at the default width.
* The repair and finishing stages left the piece as it was.

On a scratch copy of the change stage's database, the trunk net's wire was
destroyed and routed again alone, with no cell moved. The router took 2 s,
and the piece was gone.

The change and the repair now run ``eco/trunk.tcl`` after their detailed
routing. It finds trunk pieces narrower than their rule by the routing
stage's rule, and routes each trunk net that has one again.

* The first form compared pieces with none. The start's own pieces at the
  clock pad came back after every round, and rerouting ``clknet_0__00484_``
  from scratch moved its narrowed piece to (1048.22, 1330.735) um and then
  to (987.26, 1524.355) um. The stage stopped with an error after five
  rounds, as written.
* The second form records the start's narrowed pieces first, and reroutes
  only nets with a piece that the start does not have. On this change,
  neither the change stage nor the repair stage found one (``eco: no
  narrowed trunk piece beyond the start's 3``). ``make check-trunk-width``
  passes on the final layout: ``200 wires on the trunk, 4 of them pin
  stubs and joints at default width``.

No copied cone
==============

Run r29's copy of ``product[24]``'s cone only moved the undecided point
to bit 40, and its 165 cells took the change stage to 2,535 added cells,
over the target of 2,400. ``ECO_COPY`` is now empty, so the change is
again the one of run r27. ``make eco`` remade it in the working build
folder on release 1.1's database of run r26:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (r26)
     - r29
     - r30
   * - Cells added by the change stage
     - at most 2,400
     - 2,535
     - 2,370 (310 spares, 4 clock leaf buffers)
   * - Cells removed
     - at most 900
     - 827
     - 826
   * - Nets rerouted by the change stage
     - at most 3,000
     - 2,983
     - 2,800
   * - Repair stage
     - at most 200 cells, 500 nets
     - 17 cells, 105 nets
     - 15 cells added, 30 new cells resized, 113 nets
   * - Slow setup, flow's timing, before and after repair
     - positive after
     - +0.371 ns after
     - -0.014 ns, +0.235 ns
   * - Fast hold, flow's timing
     - positive
     - +0.134 ns
     - +0.134 ns

The views, the frozen exceptions and the picture were regenerated from it
(commit 2f4b510).

Sign-off with record
====================

``signoff run signoff/holmium_rdc_eco.toml --record`` ran once, whole, on
that build at commit 2f4b510 and printed::

  OPEN  equiv        5 of 6 items passed, 797 s
          error registers: 1 of 4547 registers' next states are undecided:
          u_core.u_equalizer.u_replica_filter.product[24] [open: tool: ...]
  OPEN  routing      5 of 6 items passed, 409 s
  PASS  frozen       7 of 7 items passed, 200 s
          note: placement: frozen.except allows 826 changes
  PASS  rtl          7 of 7 items passed, 692 s
          note: not a full proof: 165 of 15557 compare points rest on 20000
          random cycles
  SIGNOFF OPEN holmium_rdc-eco (not signed off): 29 passed; open: equiv,
  routing; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - Setup, worst (bist), func
     - +0.158 ns, +0.519 ns
     - +0.163 ns, +0.356 ns
   * - Hold, worst
     - +0.136 ns
     - +0.126 ns (fast corner)
   * - Frozen figures
     - 2,552 added, 827 removed, 0 resized, 0 moved, 4,717 nets rerouted
     - 2,385 added, 826 removed, 0 resized, 0 moved, 4,330 nets rerouted
   * - Cells (sign-off count), cell area
     - 31,823, 625,093 um2
     - 31,823, 623,633 um2
   * - Workload power, typical (estimate)
     - 81.34 mW
     - 81.34 mW (clock 10.77, memories 3.57, pads 27.24)
   * - IR drop at the workload
     - 0.47%
     - 0.47%
   * - Coverage, mutants
     - 98.75%, 97.68%; 28 of 30, 20 of 20
     - 98.75%, 97.68%; 28 of 30, 20 of 20 (survivors 3 and 10)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The figures went into runs/signoff.csv and the trunk miss left
signoff/pending (commit 03a363f). Run r31 makes the whole sign-off from an
empty build folder at that commit.

Not checked here
================

* The change's own checks did not run on this build; run r31 runs them.
* The trunk step's error path was seen only in the first form's five
  rounds above, not on a hand-made bad input.
