==========================================
r07: routed layout with seal ring and fill
==========================================

This run took the RTL of commit e0346de from synthesis to a filled GDS with
``make gds``, with the flow changes of r04 to r06 and the proposed split grid
joints of r04 in a scratch copy of ``flow/pdn.tcl``. Without that change the
routing stage stops after global routing, as it should (9,909 overflow
markers, limit 200). From synthesis to the final DEF the run took 72 s on 4
threads. The GDS merge and seal ring took 10 s and the kit's fill about 15
minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Note
   * - clock tree, estimated wires
     - +0.461
     - +0.100
     - 714 clock buffers, skew 64 ps, largest clock slew 93 ps
   * - route, extracted
     - +0.554
     - +0.027
     - 63 overflow markers, 0 router violations
   * - engineering change, extracted
     - +0.553
     - +0.136
     - 287 hold buffers, 2 load buffers, 133 nets routed again, 0 violations
   * - sign-off (slack, clocks, electrical)
     - +0.519
     - +0.044
     - worst hold in shift at the fast corner, +0.074 in func

The sign-off groups run on this layout::

    PASS  slack        84 of 84 items passed
    PASS  clocks       32 of 32 items passed
    PASS  electrical   37 of 37 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  routing      5 of 6 items passed
        fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 105.000 1140.000 um, ...
    figures: period_ns=7.5 setup_slack_ns=0.51932 hold_slack_ns=0.04416

The router's rules, opens and shorts items pass with no marker. The
``top_layer`` item counts the port pins on the bond pads (TopMetal2), which the
pad ring places, and no routed wire lies above Metal5. The first electrical run
failed on one memory output (``u_preset0.u_macro/A_DOUT[23]``, 65.3 fF against
64 fF at the slow corner). The engineering change stage now repairs slew and
load with a 10% margin before timing, which buffered that net.

Clock figures from sign-off are 1.77 ns of clk latency, 204 ps of skew,
142 ps of port skew and 56 ps of clock slew. The project's own checks on the
same layout::

    check_clock_insertion: insertion 1.654 to 1.824 ns ... memories up to 1.807 ns
    check_clock_insertion: divider at 1.782 ns, 18 port registers, largest gap -0.128 ns
    check_trunk_width: passed, every trunk wire at least 2.0 times the least width

The layout has 36,405 placed instances, 570,792 um2 of cell area and a
utilization of 57.7%. Global densities in the final GDS, drawn plus fill, are
about 44% for Activ, 19% for GatPoly and 38% to 48% for Metal1 to Metal5, from
an own area count. The kit's density deck, DRC and LVS were not run here, nor
the equivalence of the routed netlist. The memory pins have no antenna diodes
of their own (see the closing notes), and the stricter antenna deck was not run.
