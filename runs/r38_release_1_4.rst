========================================================================
r38: release 1.4, the output driver change, judged at both power corners
========================================================================

Release 1.4 is run r37's candidate with two changes, built again on release
1.3's routed database and judged by both sign-off configurations. The change
now routes with every other wire held, as release 1.3's did, and the outputs
on the 40 ns clocks take the kit's weakest driver. Both configurations end
``SIGNOFF OPEN`` with 30 checks passed and only routing's ``tool:`` row open.
Every receiver criterion of run r36 passes at 5 nH, and the bounce is 0.368 V
when the 19 forwarded outputs fall together and 0.410 V in scan shift, still
over the 0.33 V limit.

The layout is the one that commit b000e1f builds. The sign-off runs were made
at commits 9e0ec3e (typical corner) and f830154 (worst-case current corner),
which add only the views and records.

What changed since run r37
==========================

``scan_out[3:0]`` and ``spi_miso`` keep their launch and take
``sg13g2_IOPadOut4mA``. Both are timed only against 40 ns clocks, and the
4 mA cell's 8.6 ns into 10 pF at the slow corner leaves them +15.49 ns and
+10.66 ns of setup (``make pads-timing``). The 4 mA, 16 mA and 30 mA cells
share their LEF pins and obstructions, so the swap moves no wire.

Run r37's candidate routed the changed nets incrementally, and the router
moved wires of 20 nets that the change did not touch, some of them clock
leaf nets, on Metal2, Via2 and Metal3 beside the new delay cells. The frozen
check showed them as changes outside the change's nets. pads/change.tcl now
takes the wires off the changed nets and writes the change unrouted, and
metal/hold.tcl and metal/splice.tcl route those nets in a scratch database
that holds every other wire, as for release 1.3. The first such route left
12 violations, shorts on Metal2 between chain nets and held wires that cross
the delay cells' sites, which were fillers before. The change now also
reroutes every net whose Metal1 or Metal2 wire crosses a delay cell's site,
grown by 0.3 um. That added 61 nets, and the held route then closed with no
violation::

    pads_swapped 24
    cells_added 116
    nets_rerouted 196
    nets_crossing 61
    metal: 40538 nets held as 708658 special boxes, 0 cut open for 0 branches, 196 changed nets
    drc_violations 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Four of the 61 came back with their old wiring. ``make pads-frozen-except``
compares each crossing net's wiring in the two DEFs and lists the other 57,
the 116 chain nets (``drv_*``) and the 19 nets that drove the forwarded pads
in signoff/holmium_rdc_pads_frozen.toml. The delay chains are run r37's
(``make pads-plan`` gave the same 116 cells).

Frozen layout and GDS
=====================

The sign-off's frozen check keeps the pins, outline, placement, clock tree
and logic, and every wire on Metal1 to TopMetal2 outside the listed nets. It
passed 21 of 21 items and counts 116 cells added, 24 resized (the pads), 0
moved or removed, and 192 nets rerouted.

``make pads-gds-xor`` compares the GDS with release 1.3's on all 57 layers
and datatypes (scripts/xor_regions.py, scripts/pads_gds_xor.py). Base layers
may differ only inside the 24 swapped pads, the 116 added cells and the 170
fillers taken out, Metal1 to Metal5 and Via1 to Via4 also on the rerouted
nets' wires in either DEF, the metal fill only in tiles that a changed wire
reaches, and TopVia1 to TopMetal2 and the seal ring only inside the pads. It
passed in 5 min 16 s, with 24 layers differing and none outside its regions.
TopVia1, TopMetal1, TopVia2, TopMetal2 and the seal ring do not differ. The
metal fill was redone in 488 tiles. Its bad input (``make
pads-gds-xor-fails``) adds one 0.2 um by 10 um Metal2 wire in the core to a
copy of the GDS, and fails there. A trial on run r37's layout, before fill,
failed on Metal2, Via2 and Metal3 on the 20 moved wires.

Timing
======

The sign-off's board timing in func (doc/figures/timing_board.rst) against
release 1.3's (run r34):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, 1.3 / 1.4
     - Hold, 1.3 / 1.4
   * - ``dec_data``, ``dec_valid``
     - +1.142 / +1.462 ns
     - +5.343 / +0.889 ns
   * - ``vga_gain``
     - +1.073 / +0.850 ns
     - +5.251 / +1.580 ns
   * - ``status``
     - +1.087 / +1.942 ns
     - +5.210 / +2.701 ns
   * - ``spi_miso``
     - +15.440 / +10.691 ns
     - +1.960 / +3.991 ns

Every board window holds. The gain code's setup, the least, reads +0.850 ns in
the sign-off and +0.847 ns in ``make pads-timing`` with its own extraction,
both above the plan's 0.8 ns margin. The decision bus's hold reads +0.889 ns
and +0.877 ns. The design's worst slack is +0.169 ns setup (bist,
slow) and +0.125 ns hold (fast), against +0.162 and +0.126 ns for release 1.3.

Bench at the pads
=================

``make pads-forward`` runs the final netlist with the SDF of each corner
(``make pads-sdf``) in a bench (tests/pad_timing/) that forces the 18 port
registers to load together on every edge at which ``dec_clk`` falls, and
measures 100 launches at the pads. It asserts (a) that every data edge lies
outside the 6.0 ns / 1.0 ns window around ``dec_clk``'s rise, (b) that the
launches spread over at least 1.4 ns at the fast corner (3.3 ns slow) with at
most 4 pads in any 0.2 ns (0.47 ns slow), and (c) that ``dec_clk`` rises at
least 6.8 ns after the last data edge.

.. list-table:: Bench at the pads, SDF maximum field (ns)
   :header-rows: 1

   * - Layout, corner
     - ``dec_clk`` rise
     - Setup / hold in the window
     - Spread, rising / falling
     - Pads in one window
     - Verdict
   * - 1.4, fast
     - 5.072
     - +1.722 / +4.247
     - 1.659 / 1.716
     - 3 in 0.2
     - passed
   * - 1.4, slow
     - 11.826
     - +2.091 / +1.692
     - 3.857 / 4.104
     - 4 in 0.47
     - passed
   * - 1.3, fast (``make pads-forward-fails``)
     - 3.146
     - +1.611 / +5.955
     - 0.079 / 0.079
     - 18 in 0.2
     - fails (b) only, as it must

The pad delays agree with static timing on the same SDF within 4.4 ps. The
margins lie above the sign-off's because the SDF has no clock uncertainty and
no 5% derates. The memories' own timing checks (7,264 lines) and 53 wires
into the bond pads were not annotated. No forwarded path passes through
either.

Ring model
==========

``make pads-ring`` runs the nine judged spread cases at 5 nH with the fast
corner's arrivals of the final layout. Every receiver criterion passes:

.. list-table:: Judged cases at 5 nH, release 1.4 (margins in V)
   :header-rows: 1

   * - Case
     - Drivers
     - IOVSS rise / fall
     - IOVDD dip / rise
     - (a)
     - (b) window
     - ``spi_miso``
     - (c)
     - (d)
   * - decision bus falls
     - 10
     - +0.217 / -0.198 V
     - -0.076 / +0.094 V
     - +0.762
     - +0.764
     - +0.704
     - +0.201
     - +0.659
   * - decision bus rises
     - 10
     - +0.146 / -0.078 V
     - -0.179 / +0.169 V
     - +0.800
     - +1.570
     - +1.526
     - +0.173
     - +0.656
   * - gain code falls
     - 8
     - +0.203 / -0.173 V
     - -0.076 / +0.109 V
     - +0.661
     - +0.766
     - +0.719
     - +0.203
     - +0.659
   * - gain code rises
     - 8
     - +0.021 / -0.018 V
     - -0.174 / +0.142 V
     - +0.792
     - +1.468
     - +1.542
     - +0.204
     - +0.656
   * - together fall
     - 19
     - **+0.368** / -0.348 V
     - -0.076 / +0.063 V
     - +0.733
     - +0.734
     - +0.634
     - +0.183
     - +0.658
   * - together rise
     - 19
     - +0.107 / -0.046 V
     - -0.269 / +0.293 V
     - +0.800
     - +1.570
     - +1.472
     - +0.189
     - +0.652
   * - together with ``spi_miso``, fall
     - 20
     - **+0.375** / -0.348 V
     - -0.076 / +0.063 V
     - +0.736
     - +0.737
     - switching
     - +0.182
     - +0.658
   * - scan shift, fall
     - 23
     - **+0.410** / -0.348 V
     - -0.076 / +0.064 V
     - +0.740
     - +0.741
     - +0.629
     - +0.156
     - +0.658
   * - scan shift, rise
     - 23
     - +0.107 / -0.046 V
     - -0.279 / +0.295 V
     - +0.800
     - +1.571
     - +1.467
     - +0.189
     - +0.651

.. list-table:: Worst bounce at 5 nH, release 1.3 (run r36, aligned) / candidate (run r37) / release 1.4
   :header-rows: 1

   * - Case
     - IOVSS bounce
     - IOVDD dip
   * - decision bus falls
     - 0.588 / 0.198 / 0.217 V
     - 0.415 / 0.076 / 0.076 V
   * - gain code falls
     - 0.492 / 0.189 / 0.203 V
     - 0.368 / 0.077 / 0.076 V
   * - together fall
     - 1.151 / 0.374 / 0.368 V
     - 0.519 / 0.076 / 0.076 V
   * - together rise
     - 0.129 / 0.102 / 0.107 V
     - 0.803 / 0.296 / 0.269 V
   * - scan shift, fall
     - 1.442 / 0.665 / 0.410 V
     - 0.586 / 0.176 / 0.076 V
   * - scan shift, rise
     - 0.157 / 0.100 / 0.107 V
     - 0.861 / 0.416 / 0.279 V

The 4 mA ``scan_out`` drivers take the shift case from 0.665 V to 0.410 V
and its dip from 0.416 V to 0.279 V. The together case is within 0.01 V of
the candidate's, since its chains and drivers are the same. The limit of
0.33 V is still missed in the together case and in shift.

``make pads-ring-whatif`` puts the falling cases behind less inductance and
the together case's falling launches in ring order. None is judged:

.. list-table:: What-ifs, release 1.4, falling cases
   :header-rows: 1

   * - Case
     - 3.5 nH
     - 4 nH
     - 4.5 nH
     - 5 nH
   * - together fall
     - 0.268 V
     - 0.303 V
     - 0.336 V
     - 0.368 V
   * - scan shift, fall
     - 0.285 V
     - 0.328 V
     - 0.370 V
     - 0.410 V

The limit is met at 4 nH per supply pad in both cases and missed at 4.5 nH.
With the same falling launches evenly in ring order the together case gives
0.330 V at 5 nH, so the interleaving of neighbours costs 0.04 V here, while
it keeps neighbours about 0.9 ns apart. The rising cases' IOVDD dip, at most
0.279 V at 5 nH, was not run behind less inductance.

I/O supplies
============

scripts/check_io_supply.py now reads each output pad's driver from the
netlist and models the kit's 4, 16 and 30 mA cells, each with its own
Liberty energy and driver decks (tests/io_driver/). An output cell that it
has no model for stops it (``make check-io-supply-driver-fails``, a ring with
``spi_miso`` on ``sg13g2_IOPadTriOut4mA``). On release 1.3 the generalized
check gives every one of the 328 figures of the old one, and its driver and
switching waveforms match byte for byte. With release 1.4's own sign-off
activity:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r35)
     - Release 1.4
   * - Drivers' average, 3.3 V / 3.6 V
     - 8.25 / 9.29 mA
     - 6.34 / 6.97 mA
   * - Busiest supply pad (``iovss_e0``) at 1.25 times
     - 6.30 mA, 0.56%
     - 4.82 mA, 0.43%
   * - Worst ring rail segment at 1.25 times
     - 0.77%
     - 0.59%
   * - One driver's IOVSS peak and di/dt at -40 C (estimate)
     - 41.3 mA, 0.098 A/ns
     - 23.4 mA, 0.096 A/ns (16 mA), 6.0 mA, 0.061 A/ns (4 mA)
   * - Two-pad deck, decision group aligned, IOVSS / IOVDD (estimate)
     - 1.53 / 0.71 V
     - 1.52 / 0.81 V

``make pads-io-supply`` passes. ``make pads-io-bounce`` fails against 0.33 V
and is listed in signoff/pending. Its deck launches the ten decision outputs
at one instant behind the two east pairs, so it sees neither the spread nor
the ring, and the 16 mA cell nearly halves the peak current but keeps the
30 mA cell's edge rate.

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power
     - Static drop
   * - signoff/holmium_rdc_pads.toml
     - ``SIGNOFF OPEN holmium_rdc-pads (not signed off): 30 passed; open: routing``
     - 75.14 mW (release 1.3: 81.35 mW), pads 20.97 mW (27.24 mW)
     - 0.467%
   * - signoff/holmium_rdc_pads_worst.toml
     - ``SIGNOFF OPEN holmium_rdc-pads-worst (not signed off): 30 passed; open: routing``
     - 91.45 mW (release 1.3: 99.72 mW), pads 25.12 mW (33.47 mW)
     - 0.472%

The open item is routing's ``top_layer`` ``tool:`` row, as in every
configuration, and ``make pads-signal-layers`` stands in (every routed
signal net on Metal1 to Metal5). Bench, coverage (98.76% lines, 97.69%
branches), mutants (28 of 30, 20 of 20 control), gate simulation,
equivalence, rtl, DRC, LVS, antennas, slack, electrical, the frozen check and
the rebuilt views all pass. The 16 mA and 4 mA pads' pins are held to their
tables' range, 15 pF and 10 pF, by the electrical check, which passed.

Release 1.3's own checks on release 1.4, with the same rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make pads-equivalence``, ``pads-equivalence-fails``
     - final netlist, scan off, equal to the patched RTL (exit 0, 35 s); the crossed chains fail
   * - ``make pads-netlist``
     - scan shift, reset and BIST benches pass on the final netlist, and their bad inputs fail
   * - ``make pads-layout-checks``
     - clock insertion within limits and port registers within 0.15 ns of the divider, trunk at least twice minimum width, seal ring clearance, views against flat timing, and the bad inputs fail
   * - EM, typical / worst corner at 1.25 times
     - 71.5% / 79.4% of the derated limit on VDD, 67.1% / 74.5% on VSS (a Metal1 cell pin)
   * - Static drop at 1.25 times, typical / worst corner
     - 0.58% / 0.59% on each rail
   * - Idle standard-cell power
     - 7.1% of the read's
   * - ``make pads-ring``
     - every receiver criterion passes
   * - ``make pads-forward``, ``pads-forward-fails``
     - pass at both corners; release 1.3 fails (b)
   * - ``make pads-gds-xor``, ``pads-gds-xor-fails``
     - pass; the stray wire fails
   * - ``make pads-io-bounce``
     - **fails**, 1.52 V against 0.33 V, listed

From an empty build folder
==========================

Release 1.4's targets were run alone in a fresh clone beside the project,
with ``build/`` linked to an empty folder: ``make pads-signoff``, ``make -k
pads-own-checks``, ``make pads-worst-signoff`` and ``make -k
pads-worst-checks``. They build releases 1.1 to 1.3 on the way. The first
attempts found four faults of the build's rules, none of which ``make
signoff`` meets, because it builds the releases in order:

- The final databases of releases 1.1 to 1.3 had no rule of their own, only
  their DEFs (fixed by rules through the DEF, commits 3e61acb and ac47f59).
- Release 1.3's and 1.4's metal fill settings, target-specific, reached the
  earlier release's GDS as a prerequisite, which then tried to reuse itself
  (fixed by ``private``, commit 04d588f).
- Release 1.3's held route options (``PNR_METAL_ROUTE_OPTIONS``, with antenna
  bridging) reached release 1.1's route the same way. Release 1.1's layout
  then differed from the project's at the antenna repair (31 jumpers against
  30 jumpers and 2 diodes), and every later layout, view and recorded figure
  with it: the clone's first sign-off run of release 1.4 failed ``rebuilt``
  and ``record``. The same route repeated five times by hand, in both
  folders, gave the project's result byte for byte. Fixed by ``private``
  here and on the views' thread count (commit ac43453).
- Release 1.4's sign-off targets did not build release 1.3's OpenROAD
  database, the frozen check's start (fixed in commit 4edad44).

At commit ac43453 the clone's final DEFs of all four releases equal the
project build's byte for byte, and the run ended::

    SIGNOFF OPEN holmium_rdc-pads (not signed off): 31 passed; open: routing;
    not applicable: levels, faults
    SIGNOFF OPEN holmium_rdc-pads-worst (not signed off): 31 passed; open:
    routing; not applicable: levels, faults

With the lock beside it, ``lock`` passed too, and ``record`` passed against
the figures of the project's runs. Every own check of ``make -k
pads-own-checks`` passed, with each bad input failing for its stated reason
(pads-own-checks exit 0). Of ``make -k pads-worst-checks`` only the listed
``pads-io-bounce`` failed (1.52 V), and the worst-corner EM and drop, the
I/O supply rails and the unknown-driver bad input passed. The whole run took
136 minutes.

Not done
========

- The kit's stricter antenna deck (``make pads-strict-antenna``) found no
  marker. The kit's DRC with the extra rules (``make pads-extra-drc``, 102
  min) finds what it found on release 1.3 and on run r37's candidate: 703
  errors, 12 on M2.c1, 111 on Pad.d1R, 4 on Pad.dR and 576 on Pad.kR.
- The hot leakage bound and the glitch share of run r35 were not computed
  again for release 1.4, whose core logic is release 1.3's with 116 small
  cells more. Applied to release 1.4's worst-corner run (``make
  worst-hot-em``, ``worst-hot-ir``, ``worst-glitch-em`` and
  ``worst-glitch-ir`` with ``MET_BUILD=build/holmium_rdc_pads
  WORST_OUT=build/signoff/holmium_rdc-pads-worst`` and release 1.3's
  ``LEAK_DIR`` and ``GLITCH_DIR``), they give 83.8% and 78.6% of half the
  LEF limit on VDD and VSS and 0.62% of drop with the leakage bound (1.319
  times the current), and 95.7%, 89.8% and 0.71% with the glitch share too
  (1.506 times), all passing and within 0.4 points of release 1.3's.
- ``make signoff`` from an empty build folder for releases 1.1 to 1.3 was not
  run again. Their final DEFs in the fresh clone below equal the project
  build's byte for byte.
- CI (``.ci/run`` in a fresh clone with an empty HOME) passed 41 of 41 steps
  at commit b58fd2b in 27 min 32 s and at commit ac43453 in 30 min 18 s, both
  times with the machine also building the fresh clone. The two new steps,
  release 1.4's bench and the I/O check's unknown driver, take about 2.5 min
  of it.
- The two-pad deck of ``make pads-io-bounce`` launches the decision group
  aligned behind the east pairs and does not see the spread. Its criterion is
  kept as it was.
