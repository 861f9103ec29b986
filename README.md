# Holmium-RDC

Holmium-RDC is a PRML read-channel chip for archival optical drives in IHP
SG13G2. It takes two 8-bit ADC samples per 100 MHz clock, recovers the bit
timing with an interpolating loop, equalizes toward a PR(1,2,2,2,1) target with
an LMS-adapted FIR, detects the bits with a radix-4 Viterbi detector on the
10-state d=1 trellis and sends them out as bytes with a forwarded 66.67 MHz
clock. The core runs at 133.33 MHz. It is one flat level, `holmium_rdc`, with a
71-pad ring, eight SRAMs and about 30,500 instances.

![Placed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the plan
review is in [doc/design_review.rst](doc/design_review.rst) and board-level use
is in [doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/runs.rst).

## Status

This design is **not signed off**. It has reached global placement; clock
tree, routing, GDS and the whole sign-off run are open. The figures below come
from commit `a97b62e` and the runs named beside them.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Sustained read | 1.42 bits a cycle or more | 1.4252 | bench `+test=workload`, RTL |
| Capacity | 2 bits a cycle (1.5 at 200 MS/s in) | 1.4996 at 200 Mb/s | bench `+test=capacity`, RTL |
| Instances | about 31,000 | 30,517 (30,438 cells, 8 SRAMs, 71 pads), `TAPS` = 5 | r02 synthesis |
| Core clock | 7.5 ns at slow, 1.08 V, 125 C | clk -0.38 ns (memory read), placed, ideal clocks | r02 |
| Add-compare-select in one cycle | slack 0 or more | +0.61 ns placed | r02 |
| Timing loop latency | 10 cycles or fewer | assertion holds in every bench run; worst seen 10 in the unit bench | RTL |
| Utilization | 52% at the floorplan | 51.9% floorplan, 57.2% placed | r02 |
| Die | square, seal ring and fill | 2,280 um square, core 1,424 um | r02 floorplan |
| Clock insertion | 3.5 ns or less | not built yet | open |
| Clock trunk | twice minimum width | not built yet | open |
| Idle standard-cell power | 15% of the read or less | not measured yet | open |
| Static IR drop | 1.6% at the workload (2% at 1.25x) | not measured yet | open |
| Supply EM | half the LEF DC limit at 1.25x | not measured yet | open |
| DRC and LVS | clean, no waiver | not run yet | open |
| Scan shift, four chains | passes on the final netlist | passes on the placed netlist | `make check-scan-shift` |
| Memory BIST | passes on the final netlist | passes on the placed netlist | `make check-bist-netlist` |
| No unknown control output after reset | four-state | passes on the placed netlist | `make check-x-reset` |
| Mutants | 26 of 30, 14 of 20 control | 19 of 30, 17 of 20 | sign-off `mutants` |

## Closed and open

Closed: the specification and review table, the RTL of all five units, the
testbench (nine runs pass on the RTL), constraints for func, bist, shift and
capture (the early sign-off run passes `sdc`, `constrained` and `exceptions`
in all four), the floorplan, pad ring, macro placement, power grid, scan
insertion and global placement.

Open, each listed in [signoff/pending](signoff/pending) with its figure: the
mutant bar, coverage, the clock tree and everything after it, and the project's
own power, IR, EM, insertion and trunk checks.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command `signoff`,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants, the flow through global placement, equivalence of the placed netlist, the early sign-off run, and the floorplan check with its bad input |
| `make place` | synthesis, floorplan, scan insertion and global placement into `build/holmium_rdc/` |
| `make place-timing` | timing of the placed design in every mode at both corners |
| `make check-netlist NETLIST=...` | scan shift, reset and BIST simulations on a netlist |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed.
