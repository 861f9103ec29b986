# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 31,800
instances.

![Routed layout of release 1.4](doc/layout_pads.png)

## Release 1.4

Release 1.4 is a pad-ring change on release 1.3's routed database, built by
`make pads-eco` from [pads/](pads/). It lowers the pad ring's switching
noise at its cause: the 19 outputs timed against `dec_clk` take 16 mA pads,
`scan_out` and `spi_miso` 4 mA pads, and 116 delay cells move `dec_clk` about
2 ns later and spread the 18 data launches over about 1.7 ns at the fast
corner. The changed nets are routed with every other wire held. The results
come from run r38: the layout that commit b000e1f builds, its sign-off runs
at commits 9e0ec3e (typical) and f830154 (worst-case current corner, the
fast 1.32 V libraries). Supply figures are at 1.25 times the read's current.

| Target | Set | Result (run r38) |
|---|---|---|
| Ground bounce at 5 nH per supply pad | at most 0.33 V | **missed**: 0.368 V when the forwarded outputs fall together, 0.410 V in scan shift (release 1.3: 1.15 V, 1.44 V); met at 4 nH (0.303 V, 0.328 V) |
| Receivers under that bounce (criteria of run r36) | every one passes | every one passes, at least 0.16 V to spare (release 1.3: quiet `spi_miso` and, in shift, the input pads fail) |
| Board windows of the forwarded outputs | 0.8 ns of setup and hold | +0.850 ns setup (gain code), +0.889 ns hold (decision bus) |
| Launch spread at the pads, netlist bench with SDF | at least 1.4 ns fast | 1.66 ns fast, 3.86 ns slow (release 1.3: 0.08 ns) |
| Cells added, resized, moved | chains and pads only | 116, 24, 0; 192 nets rerouted; placement, clock tree and other wires kept |
| Mask layers changed | base layers and Metal1 to Metal5 inside the changed cells and nets | the same, top metals and seal ring unchanged (frozen check, GDS comparison) |
| Slack in every mode and corner | positive | +0.169 ns setup, +0.125 ns hold |
| Static drop per rail | at most 2% | 0.58% typical, 0.59% worst corner |
| Core supply wires and vias | at most half the LEF limit | 71.5% typical, 79.4% worst corner |
| Idle standard-cell power | at most 15% of the read's | 7.1% |
| I/O supply rails and pads | at most half the LEF limit | 0.59% of the limit, 4.8 mA on the busiest pad (release 1.3: 0.77%, 6.3 mA) |
| Workload power, typical, worst corner | estimate | 75.1 mW, 91.4 mW (release 1.3: 81.4 mW, 99.7 mW) |
| Sustained read, capacity | 1.42 bits a cycle or more | 1.4252, 1.5002 bits a cycle |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.76% lines, 97.69% branches; 28 of 30, 20 of 20 |
| DRC, LVS, antennas, equivalence | pass | pass |

Release 1.4 is **not signed off**. Its sign-off runs ended `SIGNOFF OPEN
holmium_rdc-pads (not signed off): 30 passed; open: routing`, and the run of
[signoff/holmium_rdc_pads_worst.toml](signoff/holmium_rdc_pads_worst.toml)
ended the same way. The release notes compare it with release 1.3.

## Closed and open

The figures on this page come from run r38 (commits b000e1f, 9e0ec3e and
f830154). Later commits change documents and make rules. In a fresh clone at
ac43453, release 1.4's targets alone rebuilt all four layouts byte for byte
and gave both configurations `SIGNOFF OPEN` (31 passed, open: routing), only
the listed `pads-io-bounce` failing among own checks. `make signoff` for
releases 1.1 to 1.3 last ran so at d4620dd (r36). CI at ac43453: 41 of 41
steps, 30 minutes beside that build.

Closed are the specification, interface and review tables (H1 to H3, H7,
H9 and H13 to H16 by runs r36 and r38), the units, testbench, constraints
and physical flow, the three changes with their frozen checks, DRC, LVS,
timing, release 1.4's views, netlist simulations, GDS comparison, receiver
criteria and worst-corner figures.

| Open item | Reason |
|---|---|
| `tool:` row, routing's `top_layer`, every configuration | a fault of the command, in [signoff/pending](signoff/pending), unchanged with signoff 1.6d (r38); `make *-signal-layers` stand in |
| `tool:` row of release 1.2, one undecided multiplier bit in `equiv` | the proof's conflict limit ends first; unchanged in run r38 |
| Bounce at 5 nH: `check-io-bounce`, `pads-io-bounce` and the ring model's 0.368 V | the delay chains keep 1.63 ns of falling spread once on-chip variation and the 0.8 ns margins are taken at the slow corner; the two-pad deck sees no spread (1.52 V); listed in signoff/pending |
| `check-io-victims` on release 1.3 | release 1.3's receivers fail at 5 nH; release 1.4 passes |
| `eco-equivalence-fails` | release 1.2's listed miss: the bad input ends with no answer |
| `check-start-states-fails`, `check-read-phases-fails` | release 1.1's listed misses: the bad inputs no longer fail |
| Kit's extra DRC rules, 703 markers | pad recommendations, 12 in the memories' row decoders, the same as release 1.3's (run r38); the stricter antenna deck finds none |
| Hot leakage and glitch share for release 1.4 | release 1.3's estimates (run r35) applied to release 1.4's worst-corner run: 95.7% of half the EM limit and 0.71% drop with both, passing (run r38) |
| Two spare inverters left out | pins under wires that a held route can't move (r34) |
| The bench's cure of a false lock | a forced change of the held decision level (r32) |
| F7, DONE off the scan chains | a capture can load an unknown DONE |
| E14, spare groups beside the memories | they can lie about 290 um away |
| H4, H5, H6, H10, H11, H17 | limits of the receiver criteria, the ring model and the two-pad deck, in the design review |
| G6, G9 | worst-corner estimates by a uniform scale; the far pads' current is the on-chip rails' split |
| B6, B9, E9 | a late read gate, amplitude steps with no AGC hold, a clear and a block close in one cycle |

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
| `make signoff` | releases 1.1 to 1.4, and 1.3's and 1.4's worst corner, from the RTL, with each one's sign-off run and own checks |
| `make views`, `update-views`, `check-views` | the hand-off views, their copy into `views/`, and their check |
| `make check-start-states`, `check-read-phases`, `check-netlist` | RTL reads from random start states and delays, and netlist simulations |
| `make check-envelope`, `check-envelope-seeds`, `envelope-margin`, `trace-read TRACE=...` | the reference model's envelope sweeps, and one read's loop state |
| `make cases`, `bench-crossings`, `mutant-survivors` | the model's test cases, SPI crossing assertions, and release 1.0's surviving mutants |
| `make pad-pairs`, `extra-drc`, `strict-antenna` | the kit's DRC on pad pairs, its extra rules (about 90 minutes), its antenna rules by layer (about 12 minutes) |
| `make picture`, `view-sdc-slack`, `corner-ratios`, `doc-figures DOC_RUN=... DOC_COMMIT=...` | the layout picture, SDC view slack, corner ratios and the documents' figure tables |
| `make metal-eco`, `metal-bench`, `metal-function`, `metal-own-checks`, `metal-views`, `metal-update-views`, `metal-picture`, `metal-extra-drc`, `metal-strict-antenna` | release 1.3's change to its GDS, its checks, views (copied into `views/metal/`), picture and kit rules |
| `make worst-signoff`, `worst-checks` | release 1.3's sign-off and own checks at the worst-case current corner |
| `make check-io-victims`, `pad-arrivals` | the pad ring's switching noise at the receivers, and the output pads' launch times |
| `make pads-eco`, `pads-signoff`, `pads-worst-signoff`, `pads-own-checks`, `pads-worst-checks`, `pads-update-views`, `pads-gds-xor`, `pads-io-supply` | release 1.4's change ([pads/](pads/)), its sign-off runs, checks, views (copied into `views/pads/`), GDS comparison and I/O supplies |
| `make pads-sdf`, `pads-forward`, `pads-forward-fails` | release 1.4's SDF at the slow and fast corners, and the netlist bench of the forwarded outputs with it ([tests/pad_timing/](tests/pad_timing/README.rst)) |
| `make eco`, `eco-function`, `eco-own-checks`, `eco-update-views`, `eco-frozen-except`, `eco-strict-antenna` | release 1.2's change ([eco/](eco/)) and its checks |

## Documents

* [Specification](doc/specification.rst)
* [Ports and registers](doc/interface.rst)
* [Design review](doc/design_review.rst)
* [Integration notes](doc/integration.rst) for board use and the views
* [Power guide](doc/power.rst)
* [Release notes](doc/release.rst) of releases 1.0 to 1.4
* [Run records](runs/runs.rst) of the flow and sign-off
