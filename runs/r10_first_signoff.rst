=====================================
r10: first whole sign-off run
=====================================

The whole sign-off ran once on the final layout of commit 7d09d50 with the
grid and trunk fixes (b569a46 for the configuration), with ``--record``. It
took about 15 minutes, DRC and LVS most of it. Every check ran::

    SIGNOFF FAIL holmium_rdc (not signed off): 26 passed; failed: routing, drc, sdc;
    not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power, ir, lvs,
corners, parasitics, slack, clocks, electrical, constrained, exceptions,
goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst over modes and corners
     - +0.825 ns (func, slow)
   * - Hold, worst over modes and corners
     - +0.033 ns (shift and capture, fast)
   * - Clock latency, skew, slew
     - 1.88 ns, 0.213 ns, 58.6 ps
   * - Port skew
     - 0.147 ns
   * - Workload power
     - 82.65 mW (macros 3.57, pads 31.79)
   * - Static IR drop
     - 0.478% (5.73 mV)
   * - Mutants
     - 93.3% of 30, 100% of 20 in control
   * - Coverage
     - 97.3% of lines, 96.4% of branches
   * - Die, core
     - 2,280 um square (5.198 mm2), core 1,424 x 1,425 um

Three checks failed.

sdc: the port budgets had been written from the registers' mean clock arrival,
but at pads the sign-off measures them against the clock's edge at its pin::

    fail input_delay/func: adc_data[0], ... : [2.124, 5.624] ns against the pin edge at
    slow_1p08V_125C (min at most 1, max at least 4.5)

The budgets are now written on the plain clock (commit after this run). The
scan outputs then missed a core period in func by 1.04 ns, through the clock
insertion and a 10 pF pad; outside shift they carry nothing, so they are false
paths in func and bist, with the reason beside the exception.

drc: only the metal density rules over the standard-cell core failed (M2Fil.h
to M5Fil.h, minimum 25% in 800 um windows, 17 windows). The kit's fill leaves
the core under 25% on Metal2 to Metal5; an own metal fill is added in the GDS
stage (r09).

routing: ``top_layer`` counts the 53 port shapes on the bond pads, which a pad
ring puts on TopMetal2::

    fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1140.000 um, ...

No routed signal wire lies above Metal5 (wire length on TopMetal1 and TopMetal2
is 0). The item stays open as a fault of the check, and ``make
check-signal-layers`` stands in: it holds every routed signal net of the final
DEF to Metal1 to Metal5.

Between this run and the next, the trunk rule lost its doubled spacing: after
the port budget change the trunk kept 2 narrowed pieces after five clearing
rounds, and at default spacing it routes with none (the specification asks
for double width only).
