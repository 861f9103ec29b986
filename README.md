# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 30,600
instances.

![Routed layout of release 1.0](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst), board-level use
is in [doc/integration.rst](doc/integration.rst), the supply grid, power,
IR drop and current density are in [doc/power.rst](doc/power.rst), and the
release is described in [doc/release.rst](doc/release.rst). Flow and
sign-off runs are recorded in [runs/](runs/runs.rst).

## Release 1.0

Release 1.0 is commit `5a629aa`. The figures below come from run r18 on
that commit: `make signoff` from an empty build folder, with the own checks
that it runs, and then the release run `signoff run
signoff/holmium_rdc.toml --release` on the same build
([runs/r18_release.rst](runs/r18_release.rst)). Later commits add documents,
run records (r19, a model-only envelope sweep), the picture and targets that
report or check outside `make signoff` (`make view-sdc-slack`, `make
extra-drc`, `make check-envelope-seeds`). The design, constraints, flow and
views are those of the release commit.

This design is **not signed off**. The whole sign-off run ends in SIGNOFF
OPEN: 30 checks pass, and one item is open, the routing check's `top_layer`.
The release run ends in SIGNOFF FAIL on that same item, because a release
run takes no pending row; its other 30 checks pass. The check counts the 53
signal port shapes on the bond pads as nets above Metal5, but a pad ring has
to put them on TopMetal2, and no routed signal wire lies above Metal5. It is
listed in [signoff/pending](signoff/pending) as a fault of the check (version
1.6d of the sign-off command still reports it), and the project's
`make check-signal-layers` stands in for it and passes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained read | 1.42 bits a cycle or more | 1.4252 | bench `+test=workload` |
| Capacity | 2 bits a cycle; 1.5 at 200 MS/s in | 2.0 at step 1.0; 1.5002 at 200 Mb/s | bench `+test=capacity` |
| Operating envelope | every zone, amplitude 0.85 to 1.15, offset +-10 LSB, +-500 ppm, any phase | not met with margin: 0 of 512 corners fail on the fitted seed set, 13 of 11,264 on 22 others, all at amplitude 0.85; the RTL reads zones 0, 8 and 15 at corners | `make check-envelope` (r12), r19, bench `+test=acquire` |
| Instances | about 31,000 | 30,618 synthesized (8 SRAMs, 71 pads), 38,107 placed | r18 |
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 0.2 ns uncertainty, 5% OCV | +0.485 ns worst (bist), +0.777 ns in func | r18 |
| Hold, slow and fast | 0.05 ns uncertainty | +0.091 ns worst | r18 |
| Timing loop latency | 10 cycles or fewer | 10 cycles worst; the assertion holds in every bench run | `make check-loop-latency` |
| Start states and read phases | every read clean | 200 of 200 random starts, 360 of 360 start delays | `make check-start-states`, `make check-read-phases` |
| Clock insertion from the pad | 3.5 ns or less | 1.87 to 1.98 ns | `make check-clock-insertion` |
| Forwarded port registers | within 0.15 ns of the divider | 0.057 ns | `make check-clock-insertion` |
| Clock trunk | twice minimum width | every trunk wire at 2.0 times or more | `make check-trunk-width` |
| Idle standard-cell power | 15% of the read or less | 7.3% (3.62 of 49.65 mW) | `make check-power` |
| Workload power | reported | 82.74 mW (clock 11.91, macros 3.57, pads 29.52), typical corner, an estimate | r18 |
| Static IR drop | 2% per rail at 1.25 times | 0.62% VDD, 0.60% VSS | r18, `make check-ir` |
| Supply EM | half the LEF DC limit at 1.25 times | no wire or via over; worst Metal1 at 60% of the halved limit | `make check-em` |
| DRC and LVS | clean, no waiver | 0 DRC markers with density rules; LVS clean | r18 |
| Die | square, seal ring and fill, at most 5,198,400 um2 | 2,193 um square (4,809,249 um2), core 1,426 by 1,429 um | r18 |
| Scan shift, four chains | passes on the final netlist | passes, chains of 1,081, 1,081, 1,080, 1,080 flops | `make check-scan-shift` |
| Memory BIST, reset to known values | pass on the final netlist | pass | `make check-netlist` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 | r18 |
| Coverage | 90% of lines and branches | 97.1% lines, 96.3% branches | r18 |
| Hand-off views | equal to the rebuilt ones | LEF and three Liberty files equal | r18, `make check-views` |

## Closed and open

Closed: the specification, interface and review table; all five units and
the testbench (12 runs, passing on the RTL and the final netlist); constraints
for func, bist, shift and capture; the floorplan, pad ring, memories, power
grid, scan, clock tree, routing, ECO, GDS with seal ring and fill; DRC and
LVS; timing in every mode and corner; the crossings, with the pad reset's
synchronizer chains checked by structure; the hand-off views; and every own
check above, each seen to fail on a bad input (the start-state check's first
bad input no longer does, see below).

Open, and known weaknesses:

* The routing check's `top_layer` item (pending, a fault of the check, with
  `make check-signal-layers` standing in).
* The envelope's low-amplitude corners are not met with margin. The model
  reads every zone at all 32 corners with the seed set that the presets were
  fitted on (r12), but over 22 more seed sets 13 of 11,264 corner reads
  failed, every one at amplitude 0.85 (r12, r19): seven one-bit slips and
  six reads with 109 to 476 bits in error. The cause is a false timing
  lock near half a bit in the preamble while the AGC gain is still low
  (r19); no preset value removes it. `make check-envelope-seeds`
  repeats this sweep and fails, a listed miss. The AGC round trip through
  the VGA and the ADC is not modelled (review row A5).
* The AGC acquisition phase (r12) was added to the RTL after the freeze at
  7c00df6. It passed review with eight rows (A1 to A8), two of them open.
* Two mutants survive: the preset read-data register enable, which no port
  can see and which the equivalence checker could not prove equal in its
  time, and the baseline's soft-reset value of `sample0`, which is masked by
  its valid bit (reasoned, not proved).
* `make check-start-states-fails` no longer fails: its bad RTL (the LMS
  guard removed) reads cleanly with the new zone presets (r17, r18). It is a
  listed miss, kept in the own checks, so `make signoff` exits non-zero. A
  second bad input, the loop filter's integrator without reset or restart,
  fails the start-state check as it must
  (`make check-start-states-integrator-fails`, r18).
* The sign-off's RTL comparison is not a full proof: 408 of 14,891 compare
  points (decision bits of the add-compare-select) rest on 20,000 random
  cycles (r18).
* The crossing check takes the pad reset into the SPI frame logic and into
  the test modes, the held SPI read word and chip select on their written
  reasons. The read word and chip select have testbench assertions instead
  (`make bench-crossings`).
* The kit's extra DRC rules, run once on the release GDS with
  `make extra-drc` (r18), report markers only inside the kit's cells (M2.c1
  in the SRAM row decoders, off-grid Metal1 pins in the preset memories and
  output pads, Pad.kR in the bond pad) and for recommended rules (Pad.fR exit
  lengths, 937, and Pad.d1R, 111, where the bond pads abut the pad cells, and
  Pad.dR, 4, from the 7.5 um pad opening). None is fixed.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants, the unit benches and the loop latency check, the SPI crossing assertions, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan check and the document build, each with its bad input, and the seal ring check's bad input |
| `make place`, `make finish`, `make gds` | the flow to placement, to the final database, and to the GDS with seal ring and fill, in `build/holmium_rdc/` |
| `make signoff` | the hand-off views, the whole sign-off run on the final layout, then every own check and its bad-input twin |
| `make views` | the hand-off views of the final layout in `build/holmium_rdc/views/` (see the integration notes); `make update-views` copies the LEF and Liberty files into `views/`, and `make check-views` checks them |
| `make check-start-states` | the long read on the RTL from 200 random start states, four at a time, with one line for each start |
| `make check-read-phases` | the workload, acquire and long reads on the RTL with their start delayed by 0 to 59.5 ns in 0.5 ns steps, two at a time, with one line for each run and a table by test |
| `make check-netlist` | scan shift, reset and memory BIST simulations on the final netlist |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench-crossings` | every bench run with the SPI crossing assertions bound in (`bench-crossings-fails` shows them failing on a stray edge and a fast read) |
| `make pad-pairs` | the kit's DRC on abutted and filler-separated pad pairs, which the sign-off can't see inside the pad cells |
| `make doc-figures DOC_RUN=... DOC_COMMIT=...` | regenerates the figure tables of the power guide and the integration notes from a sign-off folder |
| `make check-envelope` | reads all 16 zones at the corners of the operating envelope with the reference model, on three processes (`check-envelope-fails` shows it failing on old presets) |
| `make check-envelope-seeds` | the same sweep with the 22 seed sets that the presets were not fitted on; it fails on release 1.0 (a listed miss) |
| `make picture` | draws the README's layout picture from the final GDS |
| `make view-sdc-slack` | reads the func SDC view with the hand-off netlist and slow SPEF in OpenSTA and prints its worst slacks |
| `make extra-drc` | the kit's DRC with its extra and recommended rules on the final GDS, outside CI and the sign-off (about 90 minutes) |

`build/` holds every result and is never committed.
