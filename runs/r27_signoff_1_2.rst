=====================================
r27: make signoff with the ECO, empty
=====================================

``make signoff`` ran from an empty build folder in a clean checkout of commit
0d601b1 (its sign-off configuration of the change at 7bc7508, which adds only
``patience = 3``). It built release 1.1 from synthesis to GDS, its views, the
functional change of run r26 and the change's views, then ran the sign-off
command and the own checks on both. It printed::

  SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
  not applicable: frozen, levels, faults
  SIGNOFF FAIL holmium_rdc-eco (not signed off): 29 passed; failed: equiv,
  record; open: routing; not applicable: levels, faults
  signoff: release 1.1: sign-off command exit 0, own checks exit 2
  signoff: functional change: sign-off command exit 1, own checks exit 0

Release 1.1 gave what run r22 gave, figure for figure: setup +0.199 ns
(bist), hold +0.136 ns, 80.35 mW, 97.27% of lines, 96.31% of branches, 27 of
30 mutants with survivors 0, 3 and 18, and its record and views passed. Its own
checks exit 2 on the same two listed misses as in r22
(``check-start-states-fails`` and ``check-read-phases-fails``).

The change failed two items:

- ``equiv``: ``1 of 4547 registers' next states are undecided:
  u_core.u_equalizer.u_replica_filter.product[24]``. The change does not touch
  the replica filter. The layout keeps release 1.1's multiplier, while the
  changed RTL's flat synthesis built that multiplier anew, and ABC's
  conflict limit ran out on this bit with three times the time limit. An
  earlier layout of the change had proved it, and a run on a loaded machine
  before ``patience = 3`` left 47 such points undecided.
- ``record``: runs/signoff.csv had no row for ``holmium_rdc-eco``, which a
  ``--record`` run writes.

Every other check of the change passed, among them frozen (``placement:
frozen.except allows 826 changes``, ``clock_tree: ... 63 changes``, with
cells_moved 0 and cells_resized 0), rtl, slack in every mode and corner, DRC,
LVS and rebuilt. Every own check of the change passed: clock insertion
1.926 to 2.131 ns at the slow corner (latest at the new ``false_lock``
register) with the port registers 0.065 ns from the divider, the trunk, EM
(no wire or via over), IR 0.47% (0.58% at 1.25 times), idle power 7.0%, the
four scan chains (4,516 flops) and the reset and BIST netlist simulations,
signal layers, views, the seal ring, the loop latency, the half-bit move
probe, 10 of 10 new-logic mutants, 200 of 200 random start states and 360 of
360 read start delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Change
   * - Worst setup, hold
     - +0.199 ns, +0.136 ns
     - +0.163 ns, +0.126 ns
   * - Workload power (typical, estimate)
     - 80.35 mW (clock 10.66)
     - 81.34 mW (clock 10.77)
   * - Cells
     - 31,188
     - 31,823 (826 removed, 2,385 added with 310 spares)
   * - Lines, branches
     - 97.27%, 96.31%
     - 97.17%, 96.38%
   * - Mutants, control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 3 and 10)

Fixes after this run: the replica filter's product bit 24 has its cone copied
from the changed netlist, a bench case drives the kick clamps (lines had
fallen to 97.17%), and the record is written. Run r29 is the sign-off of
that change.
