=====================================================
r11: whole sign-off runs two and three, SIGNOFF OPEN
=====================================================

Run two took the final layout of commit 1c4e540 (pad-edge port budgets, scan
outputs untimed outside shift, trunk rule at double width only, the new metal
fill). DRC and LVS passed, with the density rules on, and 27 checks passed.
Only slack failed, in shift and capture::

    fail hold/shift/slow_1p08V_125C: -1.2306 ns (at least 0), read_gate to
    u_core.u_host.u_sequencer.u_read_gate_sync.stage1$_DFF_PN0_/D; 21 of 8928 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.68633 ns (at least 0), rst_n to
    u_core.u_host.u_spi.write_data[15]$_DFFE_PN0P_/RESET_B; 82 of 2350 endpoints miss

With budgets counted from the clock pad, test-mode inputs held to a 0 ns
minimum raced the 1.9 ns clock insertion. The specification gives the test
modes no port budgets, so the project's own budget now lets inputs change from
2.5 to 10 ns after the test clock's edge (commit 7c00df6); the integration
notes give the tester that window. No layout changed.

Run three, on the same layout with that constraint, with ``--record``::

    SIGNOFF OPEN holmium_rdc (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

The open item is the routing check's ``top_layer``, which counts the 53 port
shapes on the bond pads as nets above Metal5 (see signoff/pending). The
project's own checks then all passed, each with its bad input failing as
intended (``make -k own-checks``, exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run one (r10)
     - Run three
   * - Setup, worst mode and corner
     - +0.825 ns
     - +0.891 ns (func, slow)
   * - Hold, worst mode and corner
     - +0.033 ns
     - +0.119 ns (shift, fast)
   * - Clock latency, skew, port skew
     - 1.88, 0.213, 0.147 ns
     - 1.75, 0.138, 0.099 ns
   * - DRC markers
     - 17 (density)
     - 0
   * - LVS
     - pass
     - pass
   * - Workload power
     - 82.65 mW
     - 81.38 mW (macros 3.57, pads 31.79)
   * - Static IR drop
     - 0.478%
     - 0.472% (0.59% on VDD at 1.25 times)
   * - Placed components
     - 37,005
     - 36,584
   * - Utilization
     - 57.9%
     - 57.6%

Own checks on the final layout of run three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion, slow
     - 1.64 to 1.77 ns against 3.5 ns; port registers at most 0.077 ns from the divider (limit 0.15)
   * - clk trunk width
     - every trunk wire at least twice the minimum width
   * - supply EM at 1.25 times
     - no wire or via over half the LEF limit; worst TopMetal1 at 27% of the derated limit
   * - IR at 1.25 times
     - VDD 0.59%, VSS 0.56%, against 2%
   * - idle power
     - 3.42 mW against 46.02 mW of standard-cell power in the read, 7.4%
   * - scan shift, reset, BIST on the final netlist
     - pass (chains of 1,071, 1,071, 1,070 and 1,070 flops)
   * - loop latency
     - worst 10 cycles in the timing unit bench
   * - floorplan, signal layers
     - 0 misses, no routed signal wire above Metal5
