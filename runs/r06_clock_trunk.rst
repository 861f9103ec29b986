=================================
r06: clock trunk at double width
=================================

The trunk from the clk pad to the five root clock gates gets the rule
``clock_trunk`` (twice the width and spacing of each layer) once the tree is
built. ``scripts/check_trunk_width.py`` walks from each root gate up to the
pad and checks every wire on the way from each trunk driver to the next trunk
cell. A wire that the router wrote at default width (``TAPER``) is accepted
only inside the outline of a cell on the net, grown by 1 um, or where it is no
longer than half the rule's width.

The first routed layouts failed the check in three ways.

The tree builder and the repairs moved the root gates away from the core
centre, to 648 um and 1,490 um in x. The gates and the forwarded-clock port
registers are now pinned by the placement stage and stay fixed.

The trunk jogged under each Metal4 bar of the power grid (r04), which left a
default-width stub of 0.24 um on Metal4 and 0.52 um on Metal3 at every strap
row: 143 faults. The upper clock nets now route on Metal2 and Metal3 only, which
cross the split grid joints without a jog.

Routed together with all other nets, the trunk still lost its rule beside
crowded pins. The router reported 36.5 um of trunk wire written at default
width, and the check found 4 to 10 faults depending on the netlist.
The routing stage now rips up the trunk nets after the detailed route and
routes them again alone, among the finished wires. That took under a second
and left no fault and no router violation.

.. list-table::
   :header-rows: 1

   * - Step
     - Trunk faults
     - Router violations
   * - rule on every layer, clock on Metal2 to Metal5
     - 143
     - 0
   * - clock on Metal2 and Metal3, gates pinned
     - 10
     - 0
   * - trunk routed again after the detailed route
     - 0
     - 0

The check was seen to fail on ``tests/cases/trunk_bad.def``, the trunk of a
routed layout with the rule taken off ``clknet_0__00462_`` (55 faults).

The same stage reports the insertion delay. ``scripts/check_clock_insertion.tcl``
loads one corner, reads the stage's SPEF and the constraints behind the tree,
and reads the late rising arrival of clk at every register and memory clock
pin::

    check_clock_insertion: insertion 1.652 to 1.821 ns (latest at u_core.u_host.u_registers.u_request_sync.stage1[0]$_DFF_PN0_/CLK), memories up to 1.804 ns
    check_clock_insertion: divider at 1.780 ns, 18 port registers, largest gap -0.128 ns at u_core.u_detector.u_forward.dec_data[6]$_DFFE_PN0P_/CLK

It was seen to fail with a limit of 1.0 ns. The 246 clock pins that clk
reaches only through the test multiplexers, which function mode holds off,
carry adc_clk or spi_sclk and are not counted.
