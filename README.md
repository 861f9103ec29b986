# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring on a 2,193 um square die, eight SRAMs and about 31,200
instances.

![Routed layout of release 1.1](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst), board-level use
is in [doc/integration.rst](doc/integration.rst), the supply grid, power,
IR drop and current density are in [doc/power.rst](doc/power.rst), and the
releases are described in [doc/release.rst](doc/release.rst). Flow and
sign-off runs are recorded in [runs/](runs/runs.rst).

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

Closed: the specification, interface and review tables (A1 and A5 closed by
release 1.1, B1 to B12 from its review); all five units and the testbench
(12 runs, passing on the RTL and the final netlist); constraints for func,
bist, shift and capture, with the pre-tree latency estimate; the floorplan,
pad ring, memories, power grid, scan, clock tree, routing, ECO, GDS with seal
ring and fill; DRC and LVS; timing in every mode and corner; the crossings,
with the pad reset's synchronizer chains checked by structure; the hand-off
views; the operating envelope in the model; and every own check above, each
seen to fail on a bad input (two bad inputs no longer do, see below).

Open, and known weaknesses:

* The routing check's `top_layer` item (pending, a fault of the check, with
  `make check-signal-layers` standing in).
* The +test=acquire case of r19's false-lock corner passes on 1.1, but it
  also passes on release 1.0's RTL and presets, so it was never seen to fail
  on 1.0. Twenty more corners where the model fails with 1.0's presets and
  the round trip also read correctly on 1.0's RTL. The RTL does not show the
  model's false lock there, and the cause of that difference was not found
  (r20).
* Review rows left open: a half-bit move cut short by the kick clamp or the
  NCO's phase hold in zone 0 (B4), a wrong move in the last hang-up blocks
  that nothing undoes (B5, partly), a read gate more than 54 bits late in
  zone 15 (B6), and amplitude steps during the data, with no AGC hold input
  (B9). None of these is in the stated envelope or tested.
* Mutants: 27 of 30 in the release run, one below release 1.0's 28 of 30.
  The survivors are release 1.0's two and the interpolator's
  `early_product` without a reset, which release 1.0's run proved
  equivalent. This run's equivalence proofs of it and of `sample0`'s reset
  value ended undecided; an earlier function run of the same RTL proved both
  (29 of 30). None can be seen at the chip's ports (review row M1, r22).
* The two mutants that survived release 1.0 (the preset read-data register
  enable and the baseline's soft-reset value of `sample0`) can't be seen at
  the chip's ports, and the equivalence checker could not prove either equal
  on its smallest parent unit in 1,800 s. Unit benches now catch both
  (`make mutant-survivors`); the sign-off's mutant score does not count them.
* `make check-start-states-fails` (the LMS guard removed, r17 onward) and
  `make check-read-phases-fails` (the presets of commit db0ea43, which the
  sweep now reads cleanly with the 12-word round trip) no longer fail. Both
  are listed misses, kept in the own checks, so `make signoff` exits
  non-zero. The start-state check's second bad input, the loop filter's
  integrator without reset or restart, fails as it must.
* The sign-off's RTL comparison is not a full proof: 434 of 15,473 compare
  points, among them the AGC's window position and error register, rest on
  20,000 random cycles (r22).
* The crossing check takes the pad reset into the SPI frame logic and into
  the test modes, the held SPI read word and chip select on their written
  reasons. The read word and chip select have testbench assertions instead
  (`make bench-crossings`).
* The kit's extra DRC rules ran on release 1.0's GDS only (`make extra-drc`,
  r18), with markers only inside the kit's cells and for recommended rules.
  They were not run on 1.1.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants, the model's envelope sweep, the two mutant-survivor benches, the unit benches and the loop latency check, the SPI crossing assertions, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan check and the document build, each with its bad input, and the seal ring check's bad input |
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
| `make check-envelope-seeds` | the same sweep on the 40 seed sets that release 1.1 was judged on once (r20); `make envelope-margin` reads them at amplitude 0.80 |
| `make trace-read TRACE=...` | prints one model read's sampling phase, frequency word, gain code, baseline and slicer statistics at chosen bits |
| `make mutant-survivors` | rebuilds release 1.0's two surviving mutants and shows the unit benches catching them |
| `make picture` | draws the README's layout picture from the final GDS |
| `make view-sdc-slack` | reads the func SDC view with the hand-off netlist and slow SPEF in OpenSTA and prints its worst slacks |
| `make extra-drc` | the kit's DRC with its extra and recommended rules on the final GDS, outside CI and the sign-off (about 90 minutes) |

`build/` holds every result and is never committed.
