# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring, eight SRAMs and about 30,600 instances.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst), board-level use
is in [doc/integration.rst](doc/integration.rst), and the supply grid, power,
IR drop and current density are in [doc/power.rst](doc/power.rst). Flow and
sign-off runs are recorded in [runs/](runs/runs.rst).

## Status

This design is **not signed off**. The last whole sign-off run ended in
SIGNOFF OPEN: 28 checks passed and one item is open, the routing check's top
layer, which counts the port shapes on the bond pads as nets above Metal5 (a
fault of the check, listed in [signoff/pending](signoff/pending); the
project's signal layer check stands in and passes). The figures below come
from the layout and constraints of commit `7c00df6`, sign-off run r11 and the
own checks run on it, unless the table names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained read | 1.42 bits a cycle or more | 1.4252 | bench `+test=workload` |
| Capacity | 2 bits a cycle; 1.5 at 200 MS/s in | 1.4996 at 200 Mb/s | bench `+test=capacity` |
| Instances | about 31,000 | 30,626 synthesized (8 SRAMs, 71 pads), 36,584 placed | synthesis, r11 |
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 0.2 ns uncertainty, 5% OCV | +0.891 ns worst over func, bist, shift and capture | r11 |
| Hold, slow and fast | 0.05 ns uncertainty | +0.119 ns worst | r11 |
| Add-compare-select in one cycle | slack 0 or more | +0.61 ns at placement; no path below +0.891 ns after routing | r02, r11 |
| Timing loop latency | 10 cycles or fewer | 10 cycles worst in the unit bench; the assertion holds in every bench run | `make check-loop-latency` |
| Clock insertion from the pad | 3.5 ns or less | 1.64 to 1.77 ns | `make check-clock-insertion` |
| Forwarded port registers | within 0.15 ns of the divider | 0.077 ns | `make check-clock-insertion` |
| Clock trunk | twice minimum width | every trunk wire at 2.0 times or more | `make check-trunk-width` |
| Idle standard-cell power | 15% of the read or less | 7.4% (3.42 of 46.02 mW) | `make check-power` |
| Workload power | reported | 81.38 mW (3.57 macros, 31.79 pads) | r11 |
| Static IR drop | 2% per rail at 1.25 times | 0.59% VDD, 0.56% VSS | r11, `make check-ir` |
| Supply EM | half the LEF DC limit at 1.25 times | no wire or via over; worst TopMetal1 at 27% of the derated limit | `make check-em` |
| Utilization | 52% at the floorplan | 52.0% floorplan, 57.6% final | flow, r11 |
| DRC and LVS | clean, no waiver | 0 DRC markers with density rules; LVS clean | r11 |
| Die | square, seal ring and fill | 2,280 um square (5.198 mm2), core 1,424 by 1,425 um | r11 |
| Scan shift, four chains | passes on the final netlist | passes, chains of 1,071, 1,071, 1,070, 1,070 flops | `make check-scan-shift` |
| Memory BIST | passes on the final netlist | passes | `make check-bist-netlist` |
| No unknown control output after reset | four-state simulation | passes | `make check-x-reset` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 | r11 |
| Coverage | 90% of lines and branches | 97.3% lines, 96.4% branches | r11 |

## RTL freeze

The RTL is frozen at commit `7c00df6`, with `TAPS` = 5. Synthesis gives
30,626 instances (30,547 standard cells, 8 SRAMs, 71 pads) and 4,283
registers. The die is 2,280 um square (5.198 mm2) and the core 1,424.2 by
1,425.1 um. After the freeze an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Closed and open

Closed: the specification, interface and review table; all five units and
the testbench (12 runs, passing on the RTL, the synthesized and the final
netlists from random starts); constraints for func, bist, shift and capture;
the floorplan, pad ring, memories, power grid, scan, clock tree, routing, ECO,
GDS with seal ring and fill; DRC and LVS; timing in every mode and corner; and
every own check above, each seen to fail on its bad input.

Open, and known weaknesses:

* The routing check's `top_layer` item (pending, a fault of the check).
* The timing loop's margin on the long read is not measured beyond the
  case's 120 ppm. The one-bit slips from random start states were seen
  before the clock gates were opened during reset. The long read now reads
  cleanly from 200 random start states of the RTL, all with the same log
  (run r13). A smaller integral gain (ki_shift 15) had removed those slips
  but lost the soft-reset run's re-acquisition, so the zone presets keep
  ki_shift 13.
* Two mutants survive that no port-level test can reach (a read-data register
  enable and a 7.6 ppm bit of the nominal step).
* The crossing check takes the pad reset, the held SPI read word and chip
  select as "other", on their written reasons, not verified by structure.
* The AGC acquisition phase (`rdc_agc`, run r12) changed the RTL after the
  freeze. Bench, coverage and mutants pass on it, but synthesis, gate
  simulation, equivalence and the layout have not been rerun, so the netlists
  of r11 lack it. One bit of its word count survives as a mutant.
* The model reads every zone at every corner of the specified envelope
  (`make check-envelope`, run r12), with a small margin: one corner failed in
  1,536 reads over three seed sets.
* The kit's extra DRC rules are left out, as a release of this size does.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command `signoff`,
the open tools OpenROAD, KLayout and Verilator, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the unit benches and the loop latency check, the flow through global placement, equivalence of the placed netlist, the early sign-off run, and the floorplan check with its bad input |
| `make place`, `make finish`, `make gds` | the flow to placement, to the final database, and to the GDS with seal ring and fill, in `build/holmium_rdc/` |
| `make signoff` | the hand-off views, the whole sign-off run on the final layout, then every own check and its bad-input twin |
| `make views` | the hand-off views of the final layout in `build/holmium_rdc/views/` (see the integration notes); `make update-views` copies the LEF and Liberty files into `views/`, and `make check-views` checks them |
| `make check-start-states` | the long read on the RTL from 200 random start states, four at a time, with one line for each start |
| `make check-read-phases` | the workload, acquire and long reads on the RTL with their start delayed by 0 to 59.5 ns in 0.5 ns steps, two at a time, with one line for each run and a table by test |
| `make check-netlist` | scan shift, reset and memory BIST simulations on the final netlist |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-envelope` | reads all 16 zones at the corners of the operating envelope with the reference model, on three processes (`check-envelope-fails` shows it failing on old presets) |

`build/` holds every result and is never committed.
