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

## Release 1.3

Release 1.3 is a metal-only change on release 1.2's routed database, built by
`make metal-eco` from the patches in [metal/](metal/). It wires 20 of release
1.2's 310 spare cells into HANGUP: bit 5, DONE, tells a final result from a
partial one, and FALSE_LOCK (bit 4) also judges the block skipped after a
move (review rows E8, E10 and E13). Its targets come from the spare mapping
(run r33). The results come from the layout that commit 2f4578d builds (run
r34) and from the worst-case current corner, the fast 1.32 V libraries (run
r35). Supply figures are at 1.25 times the read's current.

| Target | Set | Result (run) |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0, base layers kept (r34) |
| Spares used | 20 | 20: 6 INV, 3 NAND2, 9 NOR2, 1 MUX2, 1 flip-flop, 14 to 43 um from their unit (r34) |
| Nets rerouted | 49 whose pins change, at most 60 by the sign-off's count | 49 (r34) |
| Mask layers changed | Metal1 to Metal4, Via1 to Via3 | the same, by frozen check and GDS comparison (r34) |
| Slack in every mode and corner | positive | +0.162 ns setup, +0.126 ns hold (r34) |
| Static drop per rail | at most 2% | 0.58% typical, 0.59% worst corner, 0.71% with hot leakage and glitch power, both estimates (r35) |
| Core supply wires and vias | at most half the LEF limit | VDD, VSS: 71.4%, 66.9% typical, 79.3%, 74.2% worst corner, 95.6%, 89.4% with both (r35) |
| Idle standard-cell power | at most 15% of the read's | 7.0% typical and worst corner, 10.8% with hot leakage (r35) |
| I/O supply rails and pads | at most half the LEF limit | 0.77% of the limit, 6.3 mA on the busiest pad (r35) |
| Ground bounce at 5 nH per supply pad | at most 0.33 V | **missed**: 1.53 V for the decision group beside its east pairs (r35); whole ring 0.59 V for it, 1.15 V with the gain code and status, 1.44 V in shift (r36) |
| Receivers under that bounce | criteria of run r36 | `dec_clk` and forwarded outputs pass (0.17 V margin); **quiet `spi_miso` and, in shift, the input pads fail** (r36) |
| Sustained read, capacity | 1.42 bits a cycle or more | 1.4252, 1.5002 bits a cycle (r34) |
| Coverage, lines and branches | 90% | 98.76%, 97.69% (r32) |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20, and 9 of 9 hand-made ones of the new logic (r34) |
| DRC, LVS, antennas, equivalence | pass | pass (r34) |

The hot leakage (3.68 mW at 125 C) and glitch power (15% of the core's read
power) are added as a uniform scale of the fast run's current.
Release 1.3 is **not signed off**. Its sign-off run ended `SIGNOFF OPEN
holmium_rdc-metal (not signed off): 30 passed; open: routing`, and the run of
[signoff/holmium_rdc_metal_worst.toml](signoff/holmium_rdc_metal_worst.toml)
ended the same way.
The release notes compare it with release 1.2.

## Closed and open

The figures on this page come from run r34 (the layout that commit 2f4578d
builds), run r35 (its sign-off run at commit fe5b6a6 and own checks at commit
ab4cf81), run r36 (the pad ring model at commit 5903c6a, fresh clone and CI at
d4620dd and f4e6737) and the runs they name. Later commits change documents.

Closed are the specification, interface and review tables (E8, E10 and E13 by
release 1.3, F1 to F9 with F3 and F8 in run r34, G1 to G5, G7, G8 and G10 in
run r35), the units, testbench, constraints and physical flow, both changes
with their frozen checks, DRC, LVS, timing, and release 1.3's views, netlist
simulations, GDS comparison and worst-corner figures, and H1 to H3, H7 and H9
(run r36). `make signoff` from an empty build folder in a fresh clone at
commit d4620dd (run r36) gave release 1.2 run r35's verdict, release 1.1 the
same with its lock check run apart, and
release 1.3 and its worst-case configuration `SIGNOFF OPEN` (31 passed, open:
routing), with only the listed misses failing among the own checks.

| Open item | Reason |
|---|---|
| `tool:` row, routing's `top_layer`, in every configuration | a fault of the command, listed in [signoff/pending](signoff/pending), unchanged in run r36; `make check-signal-layers` and `make metal-signal-layers` stand in |
| `tool:` row of release 1.2, one undecided multiplier bit in `equiv` | the proof's conflict limit ends first; it recurred on release 1.2 in run r34 and did not occur on release 1.3 |
| `check-io-bounce` and `check-io-victims` at 5 nH per supply pad | set by the supply pads' inductance and the 19 drivers that switch on one edge; pad placement and drivers alone can't meet them (run r36). Release 1.4's candidate (`make pads-eco`, run r37: 16 mA pads, `dec_clk` and the launches spread by 116 delay cells) passes every receiver criterion and gives 0.374 V, still over 0.33 V; it is not signed off, so release 1.3 stays current; in signoff/pending |
| `eco-equivalence-fails` | release 1.2's listed miss: the bad input ends with no answer |
| `check-start-states-fails`, `check-read-phases-fails` | release 1.1's listed misses: the bad inputs no longer fail |
| Kit's extra DRC rules, 703 markers | pad recommendations, 12 in the memories' row decoders (run r34) |
| Two spare inverters left out | their pins lie under wires that a held route can't move (run r34) |
| The bench's cure of a false lock | a forced change of the held decision level, not a phase correction; the reference model keeps 1.2's FALSE_LOCK and lacks DONE (run r32) |
| F7, DONE off the scan chains | a capture can load an unknown DONE |
| E14, spare groups beside the memories | they can lie about 290 um away |
| H4, H5, H6, H10, H11 | limits of run r36's criteria and ring model, in the design review |
| G6, the worst-corner estimates | a uniform scale, while leakage near the memories is locally above it |
| G9, current of the far pads | the ring model's split is the on-chip rails' alone |
| B6, B9, E9 | as in release 1.2: a late read gate, amplitude steps with no AGC hold, a clear and a block close in one cycle |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command `signoff`,
the open tools OpenROAD, KLayout and Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Only `SIGNOFF PASS` counts as signed off. Results go to `build/`,
which is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command, running the checks of [scripts/ci.sh](scripts/ci.sh) |
| `make place`, `finish`, `gds` | the flow to placement, the final database, and the GDS with seal ring and fill |
| `make signoff` | releases 1.1 to 1.3 and 1.3's worst corner from the RTL, with each one's sign-off run and own checks |
| `make views`, `update-views`, `check-views` | the hand-off views, their copy into `views/`, and their check |
| `make check-start-states`, `check-read-phases`, `check-netlist` | RTL reads from random start states and delays, and netlist simulations |
| `make check-envelope`, `check-envelope-seeds`, `envelope-margin`, `trace-read TRACE=...` | the reference model's envelope sweeps, and one read's loop state |
| `make cases`, `bench-crossings`, `mutant-survivors` | the model's test cases, SPI crossing assertions, and release 1.0's surviving mutants |
| `make pad-pairs`, `extra-drc`, `strict-antenna` | the kit's DRC on pad pairs, its extra rules (about 90 minutes), its antenna rules by layer (about 12 minutes) |
| `make picture`, `view-sdc-slack`, `corner-ratios`, `doc-figures DOC_RUN=... DOC_COMMIT=...` | the layout picture, SDC view slack, corner ratios and the documents' figure tables |
| `make metal-eco`, `metal-bench`, `metal-function`, `metal-own-checks`, `metal-views`, `metal-update-views`, `metal-picture`, `metal-extra-drc`, `metal-strict-antenna` | release 1.3's change to its GDS, its checks, views (copied into `views/metal/`), picture and kit rules |
| `make worst-signoff`, `worst-checks` | release 1.3's sign-off and own checks at the worst-case current corner |
| `make check-io-victims`, `pad-arrivals` | the pad ring's switching noise at the receivers, and the output pads' launch times |
| `make pads-eco`, `pads-timing`, `pads-ring`, `pads-equivalence` | release 1.4's candidate layout ([pads/](pads/)), not signed off |
| `make pads-sdf`, `pads-forward`, `pads-forward-fails` | release 1.4's SDF at the slow and fast corners, and the netlist bench of the forwarded outputs with it ([tests/pad_timing/](tests/pad_timing/README.rst)) |
| `make eco`, `eco-function`, `eco-own-checks`, `eco-update-views`, `eco-frozen-except`, `eco-strict-antenna` | release 1.2's change ([eco/](eco/)) and its checks |

## Documents

* [Specification](doc/specification.rst)
* [Ports and registers](doc/interface.rst)
* [Design review](doc/design_review.rst)
* [Integration notes](doc/integration.rst) for board use and the views
* [Power guide](doc/power.rst)
* [Release notes](doc/release.rst) of releases 1.0 to 1.3
* [Run records](runs/runs.rst) of the flow and sign-off
