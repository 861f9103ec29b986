# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 32,100
instances.

![Routed layout of release 1.6](doc/layout_settle.png)

## Release 1.6

Release 1.6 is a functional change on release 1.5's routed database, built by
`make settle-eco` from [settle/](settle/). It mends one defect of release 1.5:
a read that started a few cycles after a datapath soft reset had ended the
drain took the earlier read's last ADC words into its AGC and baseline. A read
now starts only after the capture has been closed and empty for 15 cycles, up
to 25 cycles later than its synchronized gate would otherwise start it (see
the interface's Where requests meet). The [release notes](doc/release.rst)
give the cause and mend. The results come from run r40: the layout that
commit 9a67944 builds, and its sign-off runs on the files of commit 4f49fb0,
typical and at the worst-case current corner (the fast 1.32 V libraries).

| Target | Set | Result (run r40) | Release 1.5 (r39) |
|---|---|---|---|
| The defect | mended, with a bench case that fails on release 1.5 | reads after gate gaps of 3 to 9 cycles in `+test=drain`; `make settle-bench-release-fails` shows release 1.5's gain stepping down | — |
| Slack in every mode and corner, BIST select timed | positive | +0.127 ns setup, +0.117 ns hold (sign-off); the select +6.56 ns in its two cycles | +0.133 ns, +0.117 ns |
| Board windows of the forwarded outputs | 0.8 ns of setup and hold | +1.014 ns setup (gain code), +0.892 ns hold (decision bus) | +1.014 ns, +0.892 ns |
| Cells added, removed, resized, moved | the change's cones only | 141, 63, 0, 0; placement and clock tree kept (frozen check) | 6,311, 4,805, 0, 0 |
| Equivalence of the final netlist with the patched RTL | pass | pass (sign-off and `make settle-equivalence`) | pass |
| Static drop per rail | at most 2% | 0.62% typical, 0.63% worst corner | 0.61%, 0.61% |
| Core supply wires and vias | at most half the LEF limit | 73.7% typical, 81.8% worst corner | 73.5%, 81.7% |
| Idle standard-cell power | at most 15% of the read's | 7.0% | 6.9% |
| Workload power, typical, worst corner | estimate | 77.0 mW, 93.7 mW | 76.9 mW, 93.6 mW |
| Sustained read, capacity | 1.42 bits a cycle or more | 1.4252, 1.5002 bits a cycle | the same |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.77% lines, 98.03% branches; 26 of 30, 19 of 20, release 1.5's survivors | 98.77%, 97.73%; 26 of 30, 19 of 20 |
| DRC, LVS, antennas | pass | pass | pass |

Release 1.6 is **not signed off**. Its typical sign-off run ended
`SIGNOFF OPEN holmium_rdc-settle (not signed off): 31 passed; open: routing`,
and the run of [signoff/holmium_rdc_settle_worst.toml](signoff/holmium_rdc_settle_worst.toml)
ended `SIGNOFF OPEN holmium_rdc-settle-worst (not signed off): 30 passed; open:
routing`, with its record written rather than compared. Releases 1.1 to 1.4 were built and
judged by `make signoff` at commit 22c84b7, and release 1.5 at commit 2ae0381;
their scripts, patches and configurations stay in the tree, release 1.5's
change builds release 1.6's start, and `make signoff` and CI now judge release
1.6 alone.

## Closed and open

The figures on this page come from run r40 (commits 9a67944 and 4f49fb0).
CI (`.ci/run` in a fresh clone with an empty
HOME) passed 24 of 24 steps at 01bd0d8 in 15 minutes. In a fresh clone
at 16e9829, `make settle-eco` rebuilt every layout from release 1.1 to 1.6 in
an empty build folder, equal to run r40's (DEF and netlist byte for byte, GDS
by `strmcmp`), and `make signoff` then exited 0 in 76 minutes: both
configurations `SIGNOFF OPEN` with 30 passed (lock not applicable outside the
workspace, the record compared), and every own check passed.

Closed are the defect with its bench case that fails on release 1.5's RTL and
the host's unit bench, release 1.6's frozen check, equivalence, netlist
simulations, timing in every mode with the BIST select's two cycles, DRC,
LVS, views and supply figures.

| Open item | Reason |
|---|---|
| `tool:` row, routing's `top_layer`, every configuration | a fault of the command, in [signoff/pending](signoff/pending), tried again in run r40; `make settle-signal-layers` stands in |
| Bounce at 5 nH: `check-io-bounce`, `pads-io-bounce` and the ring model's 0.368 V | release 1.4's pad ring, unchanged since and not judged again (run r38); listed in signoff/pending |
| I2, the LMS timing rule checked through counts and the model's long read | no cycle-exact reference |
| Release 1.4's own checks of the pad ring (ring noise, I/O supply, SDF bench, GDS comparison) | not run on releases 1.5 and 1.6, which keep the pads and delay chains, with the board windows within 0.17 ns of release 1.4's (runs r39, r40) |
| Kit's extra DRC rules | not run on releases 1.5 and 1.6 (release 1.4: 703 markers, pad recommendations and memory row decoders) |
| Read start delay of up to 25 cycles | derived in the specification's Host section, not measured; a probe sweep of 400 reads outside the bench saw at most 22 cycles more than release 1.5 |
| F7, E14, B6, B9, E9, G6, G9, H4 to H6, H10, H11, H17 | limits carried from releases 1.2 to 1.4, in the design review |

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
| `make signoff` | release 1.6 at the typical and the worst-case current corner, from the RTL through releases 1.1 to 1.5's layouts, with its own checks |
| `make settle-eco`, `settle-signoff`, `settle-worst-signoff`, `settle-own-checks`, `settle-worst-checks`, `settle-update-views`, `settle-frozen-except`, `settle-picture` | release 1.6's change ([settle/](settle/)), its sign-off runs, checks, views (copied into `views/settle/`), frozen exceptions and picture |
| `make settle-bench`, `settle-function`, `settle-unit`, `settle-bench-release-fails`, `settle-unit-release-fails`, `settle-timing`, `settle-bist-select` | release 1.6's bench, unit benches, release 1.5's RTL under the new case, the host bench on a sequencer without the wait, timing of every mode, and the BIST select's paths |
| `make fix-eco`, `fix-signoff`, `fix-worst-signoff`, `fix-own-checks`, `fix-worst-checks`, `fix-update-views`, `fix-frozen-except`, `fix-picture` | release 1.5's change ([fix/](fix/)), the start of release 1.6,, its sign-off runs, checks, views (copied into `views/fix/`), frozen exceptions and picture |
| `make fix-bench`, `fix-function`, `fix-unit`, `fix-core-longread`, `fix-bench-release-fails`, `fix-timing`, `fix-bist-select` | release 1.5's bench, unit benches, the 11-tap long read, release 1.4's RTL under the new cases, timing of every mode, and the BIST select's paths |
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
* [Release notes](doc/release.rst) of releases 1.0 to 1.6
* [Run records](runs/runs.rst) of the flow and sign-off
