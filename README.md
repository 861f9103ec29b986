# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 31,800
instances.

![Routed layout of release 1.3](doc/layout_metal.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst), board-level use
is in [doc/integration.rst](doc/integration.rst), the supply grid, power,
IR drop and current density are in [doc/power.rst](doc/power.rst), and every
release, with the detail of 1.0, 1.1 and 1.2, is described in
[doc/release.rst](doc/release.rst). Flow and sign-off runs are recorded in
[runs/](runs/runs.rst).

## Release 1.3, a metal-only change

Release 1.3 is a metal-only change on release 1.2's routed database. The
base-layer masks are kept, and the fix is wired from 20 of release 1.2's 310
spare cells. Its layout is the one that commit 2f4578d builds (run r34),
with every target met; it is **not signed off**, because the sign-off's
routing check keeps the `tool:` row that releases 1.1 and 1.2 keep. It
closes review rows E8, E10 and E13:

* HANGUP bit 5, DONE, is set once the hang-up detector has no test left and
  held until the next read start, so firmware can tell a final result from a
  partial one.
* FALSE_LOCK (HANGUP bit 4) also takes the verdict of the block skipped after
  a move, so it tells whether a move followed by a block cured the false
  lock. A move in the read's last block stays untested and reads 1
  (specification, Timing recovery).

The RTL and bench changes are patches in [metal/](metal/), applied after
release 1.2's. `make metal-eco` starts from release 1.2's final database,
finds the spares by query, takes each input off its tie cell, wires the new
logic (a spare flip-flop for DONE on FALSE_LOCK's clock leaf and reset net)
and moves two register inputs to it. The 49 nets whose pins changed are then
routed on Metal1 to Metal4 in a scratch database that holds every other wire
as fixed metal, and their wiring is spliced back; a net that only gained a
load keeps its wire and takes a branch to the new pin. The metal fill keeps
release 1.2's fill except in the 21 tiles whose wires changed. The bench
cases fail on release 1.2's RTL and pass on release 1.3's (run r32), and the
final netlist is proved equal to the patched RTL (run r34).

Its own targets, set from the spare mapping (run r33), against the layout
that commit 2f4578d builds and its whole sign-off run (run r34):

| Target | Set | Result |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 (frozen check, base layers kept) |
| Spares used | 20 | 20: 6 INV, 3 NAND2, 9 NOR2, 1 MUX2, 1 flip-flop, 14 to 43 um from their unit |
| Nets rerouted | 49 whose pins change, at most 60 counted by the sign-off | 49 by the sign-off's count |
| Mask layers changed | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal4, Via1 to Via3 (frozen check holds Via4 up; GDS comparison by layer) |
| Slack in every mode and corner | positive | +0.162 ns setup, +0.126 ns hold (release 1.2: +0.163, +0.126) |

The whole sign-off run of release 1.3 with `--record` ended `SIGNOFF OPEN
holmium_rdc-metal (not signed off): 30 passed; open: routing`. The open item
is the routing check's `top_layer`, the same fault of the command as in
releases 1.1 and 1.2, tried again in run r34. The release run (`--release`,
which takes no pending row) printed `SIGNOFF FAIL holmium_rdc-metal (not
signed off): 31 passed; failed: routing`. The equivalence check passed,
where release 1.2's left one multiplier bit undecided. The frozen check held
ports, pins, pin order, outline, placement, base layers, the clock tree
(with the DONE flip-flop as the one listed new sink) and the layers from Via4
up, and the committed views in [views/metal](views/metal) passed `rebuilt`.

| Figure | Release 1.2 (r31) | Release 1.3 (r34) |
|---|---|---|
| Worst setup, hold | +0.163 ns, +0.126 ns | +0.162 ns, +0.126 ns |
| Workload power, typical (estimate) | 81.34 mW | 81.35 mW |
| Sustained read, capacity | 1.4252, 1.5002 bits a cycle | 1.4252, 1.5002 bits a cycle |
| Cells synthesized from the patched RTL | 33,087 | 33,048 (the layout keeps release 1.2's cells) |
| Coverage, lines and branches | 98.75%, 97.68% | 98.76%, 97.69% (run r32) |
| Random start states, read start delays, loop latency | 200 of 200, 360 of 360, 10 cycles | 200 of 200, 360 of 360, 10 cycles (run r33) |
| Mutants, all and control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20, and 9 of 9 hand-made mutants of the new logic |
| Supply EM at 1.25 times the current, IR drop, typical corner | worst Metal1 pin finger at 71.4% of half the LEF limit, 0.58% (current check as corrected in run r35) | the same, 71.4% and 0.58% |
| DRC, LVS, antennas, IR | pass | pass; the kit's antenna rules layer by layer: no marker; its extra rules: the same 703 markers as release 1.2 |

## Power integrity at the worst-case current corner

Release 1.3 is also judged at the corner that draws the most current: the
fast 1.32 V libraries of the cells, memories and pads, with leakage at a
125 C junction bounded from the kit's hot libraries and device models, since
no library is both fast and hot. Its own configuration,
[signoff/holmium_rdc_metal_worst.toml](signoff/holmium_rdc_metal_worst.toml),
keeps release 1.3's limits, and its whole run with `--record` ended
`SIGNOFF OPEN holmium_rdc-metal-worst (not signed off): 30 passed; open:
routing`, as release 1.3's does (run r35). The layout stays release 1.3's.

| Target (at 1.25 times the read's current) | Typical, 1.2 V, 25 C | Worst corner, fast 1.32 V | With 125 C leakage and glitch power (estimates) |
|---|---|---|---|
| Static drop, at most 2% per rail | 0.58% | 0.59% | 0.71% |
| Core supply wires and vias, at most half the LEF limit | 71.4% (VDD), 66.9% (VSS) | 79.3%, 74.2% | 95.6%, 89.4% |
| Idle standard-cell power, at most 15% of the read's | 7.0% | 7.0% | 10.8% (leakage only) |
| I/O supply rails and pads, at most half the LEF limit | not analysed before | 0.77% of the limit, 6.3 mA on the busiest pad | |
| Decision group's ground bounce, 5 nH per supply pad, at most 0.33 V (the project's limit) | | **1.53 V, missed** (simulation estimate) | |

The 125 C leakage (3.68 mW) and the glitch power of a delay-annotated slice
(15% of the core's read power) are estimates, added as a uniform scale of
the fast run's current. The bounce is set by the inductance of the two east
supply pads of each net beside the decision bus; decoupling on the die can't
meet it, so no supply-only release was made, and the integration notes state
the about 0.7 nH per pad that the board must hold to. Details are in the power
guide (Worst-case current corner), the integration notes and run r35.

## Closed and open

The figures in this README come from run r34 (the layout that commit 2f4578d
builds, its sign-off runs and own checks), run r35 (release 1.3 at the
worst-case current corner, its sign-off run at commit fe5b6a6 and its own
checks at commit ab4cf81) and the runs they name; later commits change
documents.

Closed: the specification, interface and review tables, with E8, E10 and
E13 closed by release 1.3, F1 to F9 from the review of its changed plan
(F3 and F8 closed in run r34) and G1 to G5, G7, G8 and G10 from the review of
its power integrity (run r35); all five units and the testbench; constraints
for func, bist, shift and capture; the floorplan, pad ring, memories, power
grid, scan, clock tree, routing, GDS with seal ring and fill; release 1.2's
functional change and release 1.3's metal-only change on the routed
databases, each with its frozen check and all of release 1.3's targets met;
release 1.3's drop, supply current density and idle power at the worst-case
current corner, with the hot leakage and glitch estimates, and its I/O supply
rails and pads (run r35);
`make signoff` from an empty build folder in a fresh clone beside the
project at commit ab4cf81 (run r35), which gave release 1.1 and 1.2 run
r31's verdicts, release 1.3 `SIGNOFF OPEN` (31 passed, open: routing) with
every own check passing, and the worst-case configuration the same verdict,
with its EM, IR, idle, hot leakage and glitch checks and their bad inputs
passing with the figures above (its I/O supply checks were run in the
project's build);
DRC and LVS; timing in every mode and corner; release 1.3's hand-off views,
its scan shift, reset and BIST simulations on the final netlist and the GDS
comparison with release 1.2.

Open, and known weaknesses:

* The routing check's `top_layer` item, in all three configurations, a fault
  of the command listed in [signoff/pending](signoff/pending), with `make
  check-signal-layers` and `make metal-signal-layers` standing in. Release
  1.2's configuration also keeps its `tool:` row of one undecided multiplier
  bit in `equiv`, which recurred on release 1.2 in run r34 and did not occur
  on release 1.3.
* The kit's extra DRC rules find on release 1.3's GDS the same rules and
  counts as on release 1.2's, 703 markers by the kit's count: bond pad and
  pad cell recommendations, and 12 inside the memories' row decoders (run
  r34).
* The fix left out two spare inverters whose pins lie under other nets'
  wires, which a held route can't move; a later fix near them may meet the
  same (run r34).
* The bench's cure of a false lock is a forced change of the held decision
  level, not a real phase correction, and the reference model keeps release
  1.2's FALSE_LOCK and has no DONE, since the bench compares neither with it
  (run r32).
* The DONE flip-flop is not on a scan chain (review row F7), and spare
  groups beside the memories can lie about 290 um away (E14).
* Release 1.2's listed misses stand: the bad input of `make
  eco-equivalence` ends with no answer, and release 1.1's
  `check-start-states-fails` and `check-read-phases-fails` no longer fail.
* The decision group's ground bounce, 1.53 V against the project's 0.33 V
  behind 5 nH per supply pad (`make check-io-bounce`, listed in
  [signoff/pending](signoff/pending)); no supply-only change can meet it
  (run r35).
* The worst-corner margins rest on two estimates applied as a uniform scale,
  the 125 C leakage and the glitch power; with both the worst supply segment
  is at 95.6% of the limit, and leakage near the memories is locally above
  the scale (review row G6). How much bounce reaches the other sides' inputs
  is not analysed.
* Review rows B6, B9 and E9 stay open as in release 1.2, G6 and G9 from the
  power integrity review, and power rests on the testbench's activity.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command `signoff`,
the open tools OpenROAD, KLayout and Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of release 1.1 and of release 1.3's copy, with release 1.3's hand-made mutants and the bench run that must fail on release 1.2's RTL, lock, design and bench of release 1.2's copy, its unit benches, loop latency, half-bit move probe and new-logic mutants, the model's envelope sweep, the two mutant-survivor benches, the unit benches and the loop latency check, the SPI crossing assertions, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan check and the document build, each with its bad input, the seal ring check's bad input, and the stricter antenna run's bad input, and the bad inputs of the current density, hot leakage and hot idle checks |
| `make place`, `make finish`, `make gds` | the flow to placement, to the final database, and to the GDS with seal ring and fill, in `build/holmium_rdc/` |
| `make signoff` | releases 1.1, 1.2 and 1.3 from the RTL, their views, the whole sign-off run of each and of release 1.3 at the worst-case current corner, and each one's own checks and bad-input twins |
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
| `make metal-eco` | release 1.3's metal-only change on release 1.2's routed database, to its GDS in `build/holmium_rdc_metal/` (see [metal/](metal/) and runs r33 and r34) |
| `make metal-bench`, `make metal-function` | lock, design and bench, with coverage and mutants for the second, of release 1.3's patched copy |
| `make metal-own-checks` | release 1.3's own checks: `make metal-equivalence` with its bad input, the signal layers, the hand-made mutants, the bench run that must fail on release 1.2's RTL, `make metal-gds-xor` (its GDS against release 1.2's, layer by layer) with its bad input, `make metal-netlist` (scan shift, reset and BIST on its netlist), and `make metal-layout-checks` (release 1.2's clock insertion, trunk, EM, IR, power, views and seal ring checks on its layout) |
| `make metal-views`, `make metal-update-views` | release 1.3's hand-off views, and their copy into `views/metal/` |
| `make metal-picture`, `make metal-extra-drc`, `make metal-strict-antenna` | release 1.3's layout picture, the kit's extra DRC rules and the antenna rules counted layer by layer on its GDS |
| `make worst-signoff`, `make worst-checks` | release 1.3's whole sign-off at the worst-case current corner, then its own checks there: EM, IR and idle at the fast corner, the hot leakage bound and glitch power with EM and IR estimates, and the I/O supply rails and bounce, each with its bad input |
| `make corner-ratios` | the power guide's table of the kit's library ratios between corners |
| `make eco` | the functional change of release 1.2 on release 1.1's routed database, to its GDS in `build/holmium_rdc_eco/` (see [eco/](eco/) and run r26) |
| `make eco-own-checks` | the own checks on the changed layout and the changed RTL, `make eco-equivalence` among them |
| `make eco-function` | lock, design, bench, coverage and mutants of the changed copy |
| `make eco-update-views`, `make eco-frozen-except` | the changed layout's views into `views/eco/`, and the frozen table's exceptions |
| `make extra-drc` | the kit's DRC with its extra and recommended rules on the final GDS, outside CI and the sign-off (about 90 minutes) |
| `make strict-antenna`, `make eco-strict-antenna` | the kit's antenna rules counted layer by layer on the merged GDS, outside the sign-off (about 12 minutes); CI runs its bad input |

`build/` holds every result and is never committed.
