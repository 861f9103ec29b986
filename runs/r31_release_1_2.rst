===========================================
r31: release 1.2, from an empty build folder
===========================================

``make signoff`` ran in a fresh clone of commit 03a363f, with ``build/``
linked to an empty folder. It built release 1.1 from synthesis to GDS and
its views, the functional change of run r30 and the change's views. It then
ran the sign-off command and the own checks on both. The clone lies outside
the project's usual place, so the command found no locked limits to compare
and printed ``N/A lock``. The lock check was run on its own in the usual
place with the same locked files (``signoff run ... --only lock`` for both
configurations: ``PASS lock``). The run printed::

  SIGNOFF OPEN holmium_rdc (not signed off): 29 passed; open: routing;
  not applicable: lock, frozen, levels, faults
  SIGNOFF OPEN holmium_rdc-eco (not signed off): 29 passed; open: equiv,
  routing; not applicable: lock, levels, faults
  signoff: release 1.1: sign-off command exit 0, own checks exit 2
  signoff: functional change: sign-off command exit 0, own checks exit 2

Release 1.1 gave run r22's result, figure for figure. Its record passed
(24 of 24): setup +0.199 ns (bist), hold +0.136 ns, 80.35 mW. Its own
checks exit 2 on the two listed misses of r22, ``check-start-states-fails``
and ``check-read-phases-fails``.

The change built the same layout as run r30. The change stage again added
2,370 cells and removed 826, and rerouted 2,800 nets. The repair stage added
15 cells, resized 30 new cells and rerouted 113 nets. The final DEF and
netlist are equal byte for byte to r30's.

The change's sign-off has only its two ``tool:`` rows open. ``equiv`` leaves
``u_core.u_equalizer.u_replica_filter.product[24]`` undecided, as in r27 and
r30, and ``routing`` counts the bond pads' port shapes above Metal5. The
other checks pass:

* frozen: ``placement: frozen.except allows 826 changes``, 0 cells moved,
  0 resized.
* rtl: 165 of 15,557 compare points rest on random cycles.
* slack in every mode and corner, DRC, LVS, rebuilt, and record (24 of 24,
  against r30's figures).

The change's own checks all pass but one:

* Clock insertion is 1.926 to 2.130 ns at the slow corner, latest at the
  new ``false_lock`` register. The port registers lie within +0.065 ns of
  the divider.
* The trunk check reads ``200 wires on the trunk, 4 of them pin stubs and
  joints at default width``, and passes.
* EM: no wire or via is over. The worst is Metal1 at 56.4% of the halved
  limit.
* IR is 0.47%, and 0.58% at 1.25 times. Idle standard-cell power is 7.0%
  (3.561 of 50.534 mW).
* The netlist checks pass: the four scan chains, reset and BIST.
* Signal layers, views, the seal ring and the loop latency pass. The
  half-bit moves pass, and 10 of 10 new-logic mutants are caught.
* 200 of 200 random start states and 360 of 360 read start delays are clean.
* ``make eco-equivalence`` passed: ``EQUIVALENT (exit 0)`` in 31 s.
* The miss is ``make eco-equivalence-fails``. It swapped A1 and B1 of
  ``_28379_`` as in r29, and the checker named that gate as the suspect.
  Even so, the run ended ``INCONCLUSIVE (exit 2)`` after 98 s, not with the
  difference that the target asks for. The miss stays listed in
  signoff/pending.

The release run
===============

``signoff run signoff/holmium_rdc_eco.toml --release --out
build/signoff/eco_release`` ran once on this build at commit 98b807b. That
commit adds ``make strict-antenna`` and changes no input of the sign-off.
It printed::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  FAIL  routing      5 of 6 items passed, 390 s
  ERROR equiv        5 of 6 items passed, 798 s
          error registers: 1 of 4547 registers' next states are undecided:
          u_core.u_equalizer.u_replica_filter.product[24]
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF FAIL holmium_rdc-eco (not signed off): 30 passed; failed: equiv,
  routing; not applicable: levels, faults

A release run takes no pending row, so both ``tool:`` rows fail it.

Other checks on the released layout
===================================

* ``make eco-extra-drc`` ran the kit's extra and recommended rules on run
  r30's GDS, whose DEF equals this one, in 5,103 s. It found 703 markers of
  four rules, the same as release 1.0's run r18 and run r27. M2.c1 has 12,
  inside the kit's memories. Pad.kR has 576, Pad.d1R 111 and Pad.dR 4, all
  recommended rules of the kit's bond pads and pad cells.
* ``scripts/strict_antenna.py``, which ``make strict-antenna`` runs, read
  the merged GDS of both layouts of this run and found no marker. Its bad input fails with 7 markers (Ant.b on
  Metal1 to TopMetal2).

Not checked
===========

* The extra DRC rules ran on r30's GDS, not on this run's GDS; the two come
  from equal DEF files.
* Release 1.1's GDS has not had the extra DRC rules.
