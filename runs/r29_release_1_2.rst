=====================
r29: release 1.2
=====================

After run r27 the change copies the cone of the replica filter's product bit
24 from the changed netlist (``ECO_COPY`` in the change's make file), its
repair locks the start cells, which the repair's own legalization had moved
by a site, and a bench case drives the kick clamps. ``make eco`` rebuilt the
change from the netlist comparison on in the working build folder, on the
release 1.1 build of run r26. The change stage added 2,535 cells (the copied
cone 165 of them) and removed 827, and the repair stage added 17 cells and
rerouted 105 nets, with slow setup +0.371 ns in the flow's own timing. The
views and the frozen exceptions were regenerated from it.

``signoff run signoff/holmium_rdc_eco.toml --record`` then ran once, whole,
at commit 1299dab, and printed::

  ERROR equiv        5 of 6 items passed, 736 s
          error registers: 1 of 4547 registers' next states are undecided:
          u_core.u_equalizer.u_replica_filter.product[40]
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL holmium_rdc-eco (not signed off): 29 passed; failed: equiv;
  open: routing; not applicable: levels, faults, record

Copying bit 24's cone had moved the undecided point to bit 40 of the same
unit. The equivalence checker of the flow (``make eco-equivalence``) then
proved the changed layout's netlist, scan off, equal to the changed RTL::

  equivalence: Verdict: EQUIVALENT (exit 0) ...
  equivalence: placed ended with exit 0 after 52 s

The undecided bit is listed as a ``tool:`` row in signoff/pending, with that
proof standing in, at commit 984fd55, where the release run then ran once and
printed::

  ERROR equiv        5 of 6 items passed, 823 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF FAIL holmium_rdc-eco (not signed off): 30 passed; failed: equiv,
  routing; not applicable: levels, faults

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r27)
     - Release 1.2 (r29)
   * - Setup, worst per mode (func, bist, shift, capture)
     - +0.914, +0.199, +20.319, +20.319 ns
     - +0.519, +0.158, +20.327, +20.327 ns
   * - Hold, worst per mode
     - +0.136 ns in each
     - +0.136 ns in each
   * - Cells (sign-off count), synthesized
     - 31,188, 32,410
     - 31,823, 33,087
   * - Frozen figures
     - (start)
     - 2,552 added, 827 removed, 0 resized, 0 moved, 4,717 nets rerouted
   * - Workload power, typical (estimate)
     - 80.35 mW (clock 10.66)
     - 81.34 mW (clock 10.77, memories 3.57, pads 27.24)
   * - Idle standard-cell power
     - 7.2%
     - 7.0%
   * - IR drop at the workload, at 1.25 times
     - 0.46%, 0.57%
     - 0.47%, 0.58%
   * - Supply EM, worst
     - Metal1 at 56% of the halved limit
     - Metal1 at 56.4%
   * - Clock insertion, slow; port register gap
     - 1.925 to 2.072 ns; 0.059 ns
     - 1.932 to 2.124 ns; 0.067 ns
   * - Coverage, lines and branches
     - 97.27%, 96.31%
     - 98.75%, 97.68%
   * - Mutants, control
     - 27 of 30 (survivors 0, 3, 18), 20 of 20
     - 28 of 30 (survivors 3, 10), 20 of 20
   * - DRC, LVS
     - 0 markers with density, clean
     - 0 markers with density, clean

The frozen figures are the sign-off's; it counts as rerouted every net whose
wires changed, with the neighbours that the detailed router moved, where the
change stage counts 2,983 nets with changed pins. Survivor 3 is release 1.0's
(review row M1) and survivor 10 the change's backward kick in the clamped-low
branch (review row M2); both are caught by unit benches. Mutants 0 and 18 of
release 1.1 were not drawn on the changed RTL.

``make eco-own-checks`` on this layout passed every check but one:
``check_trunk_width: FAIL net clknet_0__00484_: 3.650 um on Metal2 at 0.200
um, under 0.400 um, at (1048.32, 1330.84)``. The change's detailed routing
rerouted that piece of the clk trunk at default width; r27's layout passed.
``make eco-equivalence-fails`` ended with no answer (exit 2) after 106 s on the
netlist with two pins of one gate swapped, not with the difference that it
asks for. Both are listed misses in signoff/pending.

The kit's extra DRC rules (``make eco-extra-drc``, 90 minutes) ran on the
GDS of runs r26 and r27, before the copied cone. They found 703 markers of
four rules, the same as release 1.0's run r18: M2.c1 (12, inside the kit's
memories), Pad.kR (576), Pad.d1R (111) and Pad.dR (4), all recommended rules
of the kit's bond pads and pad cells. They were not run on this GDS.

Not checked
===========

* ``make signoff`` from an empty build folder ran at r27's commit, not with
  the copied cone; this layout was signed off on the working build.
* The change's targets missed one figure: 2,535 cells added against at most
  2,400, because the copied cone came after the targets were set.
