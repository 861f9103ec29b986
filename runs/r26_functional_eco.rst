=====================================
r26: functional change on release 1.1
=====================================

Release 1.2 is made as a functional change on release 1.1's routed database
(``make eco``). The patches eco/10 (review row B4) and eco/20 (B5) are applied
to a copy of the RTL, the copy is synthesized with release 1.1's script, and
eco/netlist_change.py finds the register, memory, pad and clock-gate inputs
whose logic differs from the layout's. It simulates both netlists on 28,672
biased random vectors and compares each net's vector and support. The cones of
those inputs are copied from the new netlist, except where the layout has a net
with the same vector and support that lies no deeper. The change stage
(eco/change.tcl) applies the edits, removes the cells cut off by them, adds 31
spare groups, places the new cells with the timing-driven placer around the
locked start cells, and routes the nets whose pins changed. The repair stage
(eco/repair.tcl) sizes and buffers on extracted wires without touching start
cells, and the finish puts back every filler that no new cell covers.

Targets
=======

Written down before the judged run, from the patch and the trial runs below
(the trials had printed their counts, so these are not blind):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Start cells moved
     - 0
   * - Start cells resized
     - 0
   * - Cells added by the change stage, spare cells included
     - at most 2,400 (310 spare cells)
   * - Cells removed
     - at most 900
   * - Nets rerouted by the change stage
     - at most 3,000
   * - Cells added and nets rerouted by the repair stage
     - at most 200 and 500
   * - Slow setup and fast hold after the repair
     - positive in func at both corners

Trials
======

The first trials ran on the same patches with other settings of the
comparison, the placement and the repair. Each row is the flow's own timing on
extracted wires (func mode), before and after the repair stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Reuse and placement
     - Repair
     - Slow setup before, after
   * - 1
     - any net of equal vector and support, cells at the middle of their
       connections
     - size, buffer and move cells
     - -4.80 ns, -4.18 ns
   * - 2
     - reused nets at most one gate deeper, middle points
     - as 1
     - -3.80 ns, -3.18 ns
   * - 3
     - as 2, timing-driven placement around locked start cells
     - size and buffer, start cells kept
     - -0.38 ns, -0.10 ns
   * - 4
     - as 3
     - also pin swaps and clones, area priced at 30 per period
     - -0.38 ns, -0.02 ns
   * - 5
     - as 3, placement density 0.9
     - as 4
     - 0.00 ns, 0.00 ns
   * - 6
     - reused nets no deeper, density 0.75
     - as 4
     - +0.01 ns, +0.33 ns
   * - 7 (judged)
     - as 6, the new registers on four new clock leaf buffers
     - as 4
     - -0.01 ns, +0.25 ns

In trial 1 the comparison took nets of the layout's old NCO adder as inputs of
the new one, so the phase path ran through both (13.72 ns of arrival). Trial 2
still had each new gate 50 to 100 um from the next. Between trials 1 and 2 the
repair moved and resized start cells, which the router's own repair does
unless told not to. Trial 6's settings are the committed ones.

A scratch netlist (HANGUP bit 4 alone, no patch of eco/) was run through the
flow first. Its equivalence check failed once on a reused net whose vector was
all ones on 7,168 vectors (a block-close condition), which the comparison had
taken for a constant. Constants are now taken only from nets with no support,
and the vectors were raised to 28,672.

The first sign-off look at trial 6 failed three ways, each mended before the
judged run. All 28 new registers hung on one clock leaf buffer, which then
drove 34 sinks against the fanout limit of 8, and the nearest leaves with
room lay up to 260 um away. They now hang in groups of seven, by place, on
four new leaf buffers, each on the nearest branch of the same tree with
room. The new registers' names had unescaped brackets where the database
escapes them, so sign-off found their 58 nets without parasitics. And the
frozen table listed the 826 removed cells and the new clock sinks, which
make eco-frozen-except now writes into an include. One equivalence run on a
loaded machine left 47 multiplier points of the untouched equalizer
undecided, because ABC ran past its time limit (its log was empty), while
the same layout had passed on a quieter machine. The change's sign-off now
runs with ``patience = 3``.

Results
=======

Judged run: the change built by ``make signoff`` from an empty build folder
at commit 0d601b1 (run r27), which printed the same figures as the build
before it in the working folder. The flow's own figures are on extracted
wires in func mode. The sign-off's frozen figures come from ``signoff run
signoff/holmium_rdc_eco.toml --only frozen`` on the working folder's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Start cells moved, resized
     - 0, 0
     - 0, 0 (sign-off frozen: cells_moved 0, cells_resized 0)
   * - Cells added by the change stage
     - at most 2,400
     - 2,370: 2,056 of new logic, 310 spare cells, 4 clock leaf buffers
   * - Cells removed
     - at most 900
     - 826
   * - Nets rerouted by the change stage
     - at most 3,000
     - 2,800 with changed pins; sign-off counts 4,330 nets whose wires
       changed, with the neighbours that the detailed router moved
   * - Repair stage
     - at most 200 cells and 500 nets
     - 15 cells added, 30 new cells resized, 113 nets
   * - Slow setup, fast hold (flow)
     - positive
     - +0.246 ns, +0.134 ns (release 1.1: +0.921 ns, +0.134 ns)
   * - Router violations
     - 0
     - 0 after the change and after the repair

The worst path of the change runs from the loop filter's kick through the new
NCO sums to ``u_nco.phase[10]``, about 35 gates. In release 1.1 the same
endpoint had +1.09 ns. The changed-register list of the RTL patches (28 new,
66 changed) matches what the comparison rewired: 144 inputs, the data and
reset pins of those registers.
