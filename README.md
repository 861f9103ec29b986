# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 31,800
instances.

![Routed layout of release 1.2](doc/layout_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst), board-level use
is in [doc/integration.rst](doc/integration.rst), the supply grid, power,
IR drop and current density are in [doc/power.rst](doc/power.rst), and the
releases are described in [doc/release.rst](doc/release.rst). Flow and
sign-off runs are recorded in [runs/](runs/runs.rst).

## Release 1.2

Release 1.2 is commit `98b807b`. It is a functional change made on release
1.1's routed database, as an ECO: release 1.1's RTL and scripts stay as they
are and `make` rebuilds its database, the change's RTL, bench and case edits
are patches in [eco/](eco/) that make applies to a copy, and a script makes
the changed logic on the routed layout. It closes review rows B4 and B5:

* A hang-up move is never cut short by the kick clamp or the NCO's hold any
  more. The half step bypasses the clamp and is applied forward or backward,
  whichever keeps the kicked position inside the hold window. Forced at 48
  NCO phases, release 1.1 cut 15 of 48 moves short in zone 0 (by up to 0.92
  samples) and 8 in zone 15; release 1.2 moves all 96 by half the nominal
  step within 1/64 sample (run r25).
* HANGUP bit 4, FALSE_LOCK, tells whether the last judged block of a read
  still showed the false-lock pattern (interface specification, HANGUP).
* 310 spare cells in 31 groups (inverters, NAND2, NOR2, a multiplexer and a
  flip-flop with reset, inputs tied low) wait for later metal-only fixes,
  denser beside the timing loop, the hang-up detector and the register file
  (integration notes, Spare cells).

`make eco` synthesizes the patched copy, compares it with the routed layout's
netlist by simulation on 28,672 biased random vectors, writes only the cells
whose logic the layout lacks (eco/netlist_change.py), applies them to the
routed database with the spares, places them with the timing-driven placer
around the locked start cells, routes only the nets whose pins changed,
routes again any clock trunk net that the router narrowed beyond the start's
pieces (eco/trunk.tcl), repairs timing without touching a start cell, puts
back every filler that no new cell covers, and makes the GDS. The reference
model now has the RTL's timing loop (run r24), which explains why release
1.0's RTL read corners that the old model failed, and gave the regression
case that release 1.1 lacked (it fails on release 1.0's RTL and presets).

An earlier layout of the change, at commit 984fd55 (run r29), copied one
multiplier cone from the new netlist, which broke the cells-added target,
and its routing narrowed 3.65 um of the clk trunk. This release copies no
cone and keeps the trunk at its width (run r30).

Its own targets, written down before the judged change (run r26), against
the released change (runs r30 and r31, which built the same layout):

| Target | Set | Result |
|---|---|---|
| Start cells moved, resized | 0, 0 | 0, 0 (sign-off frozen check) |
| Cells added by the change stage | at most 2,400 | 2,370 (310 spares, 4 clock leaf buffers) |
| Cells removed | at most 900 | 826 |
| Nets rerouted by the change stage | at most 3,000 | 2,800 with changed pins; the sign-off counts 4,330 nets whose wires changed |
| Repair stage | at most 200 cells, 500 nets | 15 cells added, 30 new cells resized, 113 nets |
| Slow setup and fast hold, flow's own timing | positive | +0.235 ns, +0.134 ns |

This design is **not signed off**. Release 1.2's figures come from run r31. `make signoff` ran there from an empty
build folder at commit 03a363f. It gave release 1.1 run r22's verdict and
figures (SIGNOFF OPEN, open routing), and the change `SIGNOFF OPEN
holmium_rdc-eco (not signed off): 29 passed; open: equiv, routing`, with
frozen, record and every other check passing. The lock check found no
locked limits in that clone and passed on its own. The release run then ran
once at 98b807b and printed `SIGNOFF FAIL holmium_rdc-eco (not signed off):
30 passed; failed: equiv, routing`, because a release run takes no pending
row. Both open items are listed in [signoff/pending](signoff/pending) as
faults of the command, each with an own check standing in:

* the routing check's `top_layer`, as in release 1.1, where `make
  check-signal-layers` stands in;
* one equivalence point, a multiplier bit of the replica filter that the
  change does not touch. The command's proof leaves it undecided, because
  the layout keeps release 1.1's multiplier while the changed RTL's
  synthesis built it anew. `make eco-equivalence` proves the changed
  layout equal to the changed RTL and stands in.

Every own check of the change passed in r31 but one listed miss: the bad
input of `make eco-equivalence` ends with no answer instead of a
difference. Later commits change documents, run records and the wording of
that pending row only.

| Figure | Release 1.1 (r31) | Release 1.2 (r31) |
|---|---|---|
| Operating envelope, model with the RTL's loop and a 12-word round trip | r20: 0 of 20,480 | 0 of 20,480 on 40 unused seed sets, 0 of 10,240 at amplitude 0.80; 0 of 1,024 RTL reads fail and none differs from the model (r28) |
| Worst setup | +0.199 ns (bist), +0.914 ns func | +0.163 ns (bist), +0.356 ns func |
| Worst hold | +0.136 ns | +0.126 ns |
| Cells | 31,188 (32,410 synthesized) | 31,823 (33,087 synthesized); 2,385 added, 826 removed, none moved or resized |
| Workload power, typical (estimate) | 80.35 mW | 81.34 mW (clock 10.77, memories 3.57, pads 27.24) |
| Idle standard-cell power | 7.2% | 7.0% |
| Static IR drop at 1.25 times | 0.57% | 0.58% VDD and VSS |
| Clock insertion, slow | 1.93 to 2.07 ns, port registers 0.059 ns from the divider | 1.93 to 2.13 ns, port registers 0.065 ns from the divider |
| Clock trunk at twice the least width | passes | passes |
| Random start states, read start delays | 200 of 200, 360 of 360 | 200 of 200, 360 of 360 |
| Coverage, lines and branches | 97.3%, 96.3% | 98.75%, 97.68% |
| Mutants, control | 27 of 30, 20 of 20 | 28 of 30 (survivors 3 and 10, both caught by unit benches), 20 of 20 |
| DRC, LVS | 0 markers, clean | 0 markers with density rules, clean |
| Kit's extra DRC rules (`make eco-extra-drc`) | not run on this GDS | 703 markers of four rules on run r30's GDS of the same DEF: M2.c1 (12, inside the kit's memories) and the kit's bond pad and pad cell rules Pad.kR (576), Pad.d1R (111) and Pad.dR (4) |
| Antenna rules counted layer by layer (`make strict-antenna`) | 0 markers | 0 markers |

## Release 1.1

Release 1.1 is commit `4c45527`. It changes the read channel so that it holds
lock at low amplitude with the gain round trip through the board's VGA and
ADC, which release 1.0 neither modelled nor met (review rows A1 and A5):

* The chip states the round trip it tolerates, 12 ADC words (120 ns) from the
  `vga_gain` port register to the first ADC word at the new gain, and the
  reference model and the bench's ADC model both apply it.
* The AGC sums `target - |x|` over windows of whole preamble periods, moves
  the gain once a window and holds for 22 words, so the round trip cannot
  make it hunt. Release 1.0's sign loop hunted by 10 to 20 codes.
* A hang-up detector moves the sampling phase by half a bit when the
  preamble's decisions show the false lock near half a bit, which stays
  stable in some zones even at the right gain (run r20). HANGUP (0x0C)
  reports its moves.
* Before the clock tree, the constraints estimate the clk and dec_clk
  latencies, so placement times the forwarded outputs as the tree will
  (+0.96 against +0.82 ns, where 1.0 read -3.51 ns, run r21).

The figures come from run r22 on the build of that commit's RTL: `make
signoff` from an empty build folder, run again on the same build at commit
`76399ef` after the views and recorded figures were regenerated, and the
release run `signoff run signoff/holmium_rdc.toml --release` once at
`4c45527`, which adds one testbench case
([runs/r22_release_1_1.rst](runs/r22_release_1_1.rst)). The envelope figures
come from run r20. Later commits change documents only.

This design is **not signed off**. The whole sign-off run ends in SIGNOFF
OPEN: 30 checks pass, and one item is open, the routing check's `top_layer`.
The release run ends in SIGNOFF FAIL on that same item, because a release run
takes no pending row; its other 30 checks pass. The check counts the 53 signal port shapes on the bond pads
as nets above Metal5, but a pad ring has to put them on TopMetal2, and no
routed signal wire lies above Metal5. It is listed in
[signoff/pending](signoff/pending) as a fault of the check, and the project's
`make check-signal-layers` stands in for it and passes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained read | 1.42 bits a cycle or more | 1.4252 | bench `+test=workload` |
| Capacity | 2 bits a cycle; 1.5 at 200 MS/s in | 2.0 at step 1.0; 1.5002 at 200 Mb/s | bench `+test=capacity` |
| Operating envelope | every zone, amplitude 0.85 to 1.15, offset +-10 LSB, +-500 ppm, any phase | met in the model with a 12-word round trip: 0 of 20,480 reads fail on 40 seed sets that no fit or trial read, and 0 of 10,240 at amplitude 0.80; the RTL reads zones 0, 8, 13 and 15 at corners | r20, `make check-envelope-seeds`, `make envelope-margin`, bench `+test=acquire` |
| Instances | about 31,000 | 31,188 cells (32,410 synthesized, 8 SRAMs, 71 pads), 39,045 placed | r22 |
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 0.2 ns uncertainty, 5% OCV | +0.199 ns worst (bist), +0.914 ns in func | r22 |
| Hold, slow and fast | 0.05 ns uncertainty | +0.136 ns worst | r22 |
| Timing loop latency | 10 cycles or fewer | 10 cycles worst; the assertion holds in every bench run | `make check-loop-latency` |
| Start states and read phases | every read clean | 200 of 200 random starts, 360 of 360 start delays | `make check-start-states`, `make check-read-phases` |
| Clock insertion from the pad | 3.5 ns or less | 1.93 to 2.07 ns | `make check-clock-insertion` |
| Forwarded port registers | within 0.15 ns of the divider | 0.059 ns | `make check-clock-insertion` |
| Clock trunk | twice minimum width | every trunk wire at 2.0 times or more | `make check-trunk-width` |
| Idle standard-cell power | 15% of the read or less | 7.2% (3.55 of 49.55 mW) | `make check-power` |
| Workload power | reported | 80.35 mW (clock 10.66, macros 3.57, pads 27.24), typical corner, an estimate | r22 |
| Static IR drop | 2% per rail at 1.25 times | 0.57% VDD, 0.57% VSS | r22, `make check-ir` |
| Supply EM | half the LEF DC limit at 1.25 times | no wire or via over; worst Metal1 at 56% of the halved limit | `make check-em` |
| DRC and LVS | clean, no waiver | 0 DRC markers with density rules; LVS clean | r22 |
| Die | square, seal ring and fill, at most 5,198,400 um2 | 2,193 um square (4,809,249 um2), core 1,441 by 1,444 um | r22 |
| Scan shift, four chains | passes on the final netlist | passes, four chains of 1,129 flops | `make check-scan-shift` |
| Memory BIST, reset to known values | pass on the final netlist | pass | `make check-netlist` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90.0%), 20 of 20 in control (release run) | r22 |
| Coverage | 90% of lines and branches | 97.3% lines, 96.3% branches | r22 |
| Hand-off views | equal to the rebuilt ones | LEF and three Liberty files equal | r22, `make check-views` |

## Release 1.0

Release 1.0 is commit `5a629aa` (run r18), described in
[doc/release.rst](doc/release.rst). It stays buildable from that commit.

## Closed and open

The figures in this README come from commit `98b807b` and the runs it names.

Closed: the specification, interface and review tables (B4 and B5 closed by
release 1.2, E1 to E17 from its review); all five units, the testbench (12
runs, passing on the RTL and the final netlist) and the changed bench with
the half-bit move probe; constraints for func, bist, shift and capture; the
floorplan, pad ring, memories, power grid, scan, clock tree, routing, GDS with
seal ring and fill; the functional change on release 1.1's routed database,
with its frozen check (no start cell moved or resized), its own targets met,
spare cells, the clock trunk kept at its width, and views; DRC and LVS;
timing in every mode and corner; the operating envelope in the model with the
RTL's timing loop, on unused seed sets, and 1,024 reads of the changed RTL
that agree with it; the regression case that release 1.1 lacked; the kit's
antenna rules counted layer by layer on both layouts; and every own check but
the listed misses below, each seen to fail on a bad input.

Open, and known weaknesses:

* The routing check's `top_layer` item, in both configurations. The command
  counts the bond pads' port shapes on TopMetal2 as nets above Metal5, which
  its own description says it does. It was tried again with the same result
  (run r30), and `make check-signal-layers` stands in.
* One equivalence point of the change (`product[24]` in r27, r30 and r31,
  `product[40]` in r29), a multiplier bit that the change does not touch. The
  command's proof leaves it undecided, although its cone reads only 16
  registers. It is listed as a `tool:` row with `make eco-equivalence`
  standing in. It was tried again with the same result (run r30). Copying
  bit 24's cone only moved the point (r29), so release 1.2 copies none.
* The bad input of `make eco-equivalence`, two pins of one gate swapped,
  ends with no answer (exit 2) instead of a difference, though the checker
  names the swapped gate as the suspect (r29, r31). It is a listed miss in
  signoff/pending, so the change's own checks exit non-zero.
* The sign-off's lock check found no locked limits in the fresh clone of run
  r31; it passed when run on its own in the project's usual place.
* The kit's extra DRC rules ran on run r30's GDS of the same layout (703
  markers of the kit's pad and memory cells, the same four rules as release
  1.0), not on release 1.1's GDS.
* Mutants: the change's survivor 10, the backward kick in the clamped-low
  branch, can't be seen at the ports while the nominal step is 2.0 or less
  (review row M2), and release 1.0's survivor 3 remains (M1). Both are caught
  by unit benches (`make eco-mutant-survivors`, `make mutant-survivors`),
  which the sign-off's score does not count. Release 1.1's run keeps 27 of
  30: mutants 0 and 18 are undecided because release 1.1's HANGUP move count
  makes their proofs far longer than the command allows, not, as r22 said,
  in an earlier run of the same RTL (r23).
* Review rows left open: a read gate more than 54 bits late in zone 15 (B6),
  amplitude steps during the data (B9), FALSE_LOCK set whenever the last
  judged block moved, so it never tells whether that move worked (E8), no
  done bit in HANGUP (E10), the spare flip-flop held in reset with no
  tie-high in a group (E13), and spare groups up to about 290 um away beside
  the memories (E14).
* The model and the RTL start a read differently, so the model's envelope
  figures predict which reads fail on the RTL only in part (6 of 11 on
  release 1.0, r24); 1,024 reads of release 1.2's RTL agreed with its model.
* `make check-start-states-fails` (the LMS guard removed) and `make
  check-read-phases-fails` (the presets of commit db0ea43) no longer fail.
  Both are listed misses in release 1.1's own checks, so `make signoff` exits
  non-zero. Their second bad inputs fail as they must.
* The sign-off's RTL comparison rests on random cycles for 165 of 15,557
  compare points of the change (434 of 15,473 in release 1.1).
* The crossing check takes the pad reset into the SPI frame logic and into
  the test modes, the held SPI read word and chip select on their written
  reasons, with testbench assertions for the last two.
* The pad openings keep the 7.5 um minimum of Pad.d to the seal ring, which
  suits ball bonding. Wedge bonding needs 25 um (Pad.dR) and a 2,228 um die.
* Power, IR drop and EM rest on the typical corner and the testbench's
  activity, and IOVDD and IOVSS are not analysed. They are estimates
  (doc/release.rst).

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command `signoff`,
the open tools OpenROAD, KLayout and Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of release 1.1 and of the changed copy, the changed copy's unit benches, loop latency, half-bit move probe and new-logic mutants, the model's envelope sweep, the two mutant-survivor benches, the unit benches and the loop latency check, the SPI crossing assertions, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan check and the document build, each with its bad input, the seal ring check's bad input, and the stricter antenna run's bad input |
| `make place`, `make finish`, `make gds` | the flow to placement, to the final database, and to the GDS with seal ring and fill, in `build/holmium_rdc/` |
| `make signoff` | release 1.1 and its functional change from the RTL, their views, the whole sign-off run of each, and each one's own checks and bad-input twins |
| `make views` | the hand-off views of the final layout in `build/holmium_rdc/views/` (see the integration notes); `make update-views` copies the LEF and Liberty files into `views/`, and `make check-views` checks them |
| `make check-start-states` | the long read on the RTL from 200 random start states, four at a time, with one line for each start |
| `make check-read-phases` | the workload, acquire and long reads on the RTL with their start delayed by 0 to 59.5 ns in 0.5 ns steps, two at a time, with one line for each run and a table by test |
| `make check-netlist` | scan shift, reset and memory BIST simulations on the final netlist |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench-crossings` | every bench run with the SPI crossing assertions bound in (`bench-crossings-fails` shows them failing on a stray edge and a fast read) |
| `make pad-pairs` | the kit's DRC on abutted and filler-separated pad pairs, which the sign-off can't see inside the pad cells |
| `make doc-figures DOC_RUN=... DOC_COMMIT=...` | regenerates the figure tables of the power guide and the integration notes from a sign-off folder |
| `make check-envelope` | reads all 16 zones at the corners of the operating envelope with the reference model, on three processes (`check-envelope-fails` shows it failing on old presets) |
| `make check-envelope-seeds` | the same sweep on the 40 seed sets that release 1.1 was judged on once (r20); `make envelope-margin` reads them at amplitude 0.80 |
| `make trace-read TRACE=...` | prints one model read's sampling phase, frequency word, gain code, baseline and slicer statistics at chosen bits |
| `make mutant-survivors` | rebuilds release 1.0's two surviving mutants and shows the unit benches catching them |
| `make picture` | draws the README's layout picture from the final GDS |
| `make view-sdc-slack` | reads the func SDC view with the hand-off netlist and slow SPEF in OpenSTA and prints its worst slacks |
| `make eco` | the functional change of release 1.2 on release 1.1's routed database, to its GDS in `build/holmium_rdc_eco/` (see [eco/](eco/) and run r26) |
| `make eco-own-checks` | the own checks on the changed layout and the changed RTL, `make eco-equivalence` among them |
| `make eco-function` | lock, design, bench, coverage and mutants of the changed copy |
| `make eco-update-views`, `make eco-frozen-except` | the changed layout's views into `views/eco/`, and the frozen table's exceptions |
| `make extra-drc` | the kit's DRC with its extra and recommended rules on the final GDS, outside CI and the sign-off (about 90 minutes) |
| `make strict-antenna`, `make eco-strict-antenna` | the kit's antenna rules counted layer by layer on the merged GDS, outside the sign-off (about 12 minutes); CI runs its bad input |

`build/` holds every result and is never committed.
