==========================================
r01: first synthesis and placement, TAPS 7
==========================================

The first synthesis of the full RTL at ``TAPS`` = 7 gave 35,333 instances, of
which 71 are pads and 8 are memories, so 35,254 standard cells and 4,502
registers. That is 14% over the planned 31,000, so ``TAPS`` was set to 5 for the
next run (the equalizer is the only unit whose size depends on it).

The floorplan came out pad-limited at 2,280 um square, because the bond pads
and the seal-ring margin sit outside the 180 um pad cells. The core was sized
at 52% from the synthesized cell area plus the memories (1,459 um square).
Placement with scan flops and 2,306 repair buffers reached 57.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup in clk
     - -0.02 ns, the add-compare-select recursion
   * - Forwarded outputs
     - -4.48 ns (no clock latency on dec_clk before the tree)
   * - Hold before the tree
     - -0.55 ns slow, -0.23 ns fast (memory write data)
   * - Scan chains
     - 1126, 1125, 1125, 1125 flops

The netlist reset check then found ``scan_out[2]`` and ``scan_out[3]`` unknown
after reset in function mode. Both chains ended on the survivor wrappers'
input registers, which have no reset. The stitching now ends each chain on a
flop with a reset (commit d79ce4d), and the check passes.
