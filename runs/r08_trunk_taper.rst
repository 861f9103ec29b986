=====================================
r08: clock trunk narrowed beside pins
=====================================

The routed layout of commit 3729640 failed the trunk width check with 4
faults, all around ``clkbuf_2_0__f__00468_`` at (836.6, 778.7) um. That buffer
and ``clkbuf_leaf_2__00468_`` sit two rows apart, and the row between them
held ``_47004_`` and ``_47011_`` (``sg13g2_a221oi_1``) directly above the first
buffer's pins. The placement padding of the trunk cells keeps only their own
row free, so both trunk nets had to pass over those pins. The router wrote
4.3 um of ``clknet_2_0__f__00468_`` at default width on Metal4, above the
Metal2 and Metal3 that the clock may use, and narrowed
``clknet_leaf_0__00468_`` on Metal2 at the same spot::

    [WARNING DRT-9919] 6.6 um of wire of 6 nets could not keep their non-default rule away from pins and are written as taper.
    check_trunk_width: FAIL net clknet_2_0__f__00468_: 4.320 um on Metal4 at 0.200 um, under 0.400 um, at (835.20, 782.88)

The first detailed route of the same layout passed the check (0.1 um
narrowed, all of it at the trunk's own pins). The faults came from the
separate trunk pass of r06. That pass routes the trunk among finished wires,
and its incremental global route pulls in the nets around it as well.

Clearing the rows at the ends was not enough. With the neighbours gone, the
trunk took another path, and 3.5 um of ``clknet_leaf_2__00468_`` on Metal2 was
narrowed over ``fanout8290``, a ``sg13g2_buf_1`` in a packed row 40 um from any
trunk cell. The pin vias of that cell are 0.97 um apart, and that leaves no
room for a 0.4 um wire with 0.42 um spacing. The trunk can cross the rows only
on Metal2, because the grid's Metal4 bars block vertical Metal4 (r04), so such a
crossing can occur on any netlist.

Fix
===

The clock tree stage legalizes the tree and then puts a frame of placement
blockages around every cell on a trunk net. The frame covers ``trunk_padding``
sites on each side and ``trunk_keepout_rows`` rows above and below. The cells
are fixed, because the legalizer fails on a fixed cell under a blockage and
moves a movable one out. The blockages stay in the database through the route
and engineering change legalizations, and are removed after the latter,
because filler placement leaves their area empty.

The routing stage no longer reroutes the trunk after the main detailed route.
It reads the trunk wires back and lists every piece narrower than the rule
that lies outside the net's own cells grown by 1 um and is longer than half
the rule's width. If any piece is listed, a blockage covering
``trunk_padding`` sites on each side of the piece moves the cells under it
aside. The moved cells' nets and the trunk are then routed again. This is
repeated up to ``trunk_route_rounds`` (5) times. On this netlist it took three
rounds, with 1, 4 and 2 pieces cleared and 28, 43 and 63 nets routed again.
A layout whose first route is clean gets no round.

Results
=======

Run on ``build/h_trunk`` from the synthesized netlist of ``build/holmium_rdc``,
4 threads. Slack is from the stage reports on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, route
     - After, route
     - Before, final
     - After, final
   * - setup slow (ns)
     - +0.823
     - +0.760
     - +0.825
     - +0.760
   * - hold slow (ns)
     - +0.196
     - +0.190
     - +0.328
     - +0.338
   * - setup fast (ns)
     - +1.404
     - +1.392
     - +1.411
     - +1.400
   * - hold fast (ns)
     - +0.074
     - +0.072
     - +0.129
     - +0.133
   * - overflow markers
     - 39
     - 42
     - 39
     - 42
   * - router violations
     - 0
     - 0
     - 0 (engineering change)
     - 0 (engineering change)
   * - trunk faults
     - 4
     - 0
     - 4
     - 0

The trunk check passed on the route, engineering change and final DEFs::

    route: round 3 cleared 2 narrowed trunk pieces, routed 63 nets again, 0 violations
    route: 0 narrowed trunk pieces left
    check_trunk_width: 347 wires on the trunk, 6 of them pin stubs and joints at default width
    check_trunk_width: passed, every trunk wire at least 2.0 times the least width

The clock insertion check on the final stage passed at both corners::

    check_clock_insertion: insertion 1.802 to 1.925 ns (latest at u_core.u_host.u_bist.address[1]$_DFFE_PN0P_/CLK), memories up to 1.877 ns
    check_clock_insertion: divider at 1.861 ns, 18 port registers, largest gap -0.053 ns at u_core.u_detector.u_forward.vga_gain[2]$_DFFE_PN0P_/CLK
    check_clock_insertion: insertion 0.765 to 0.828 ns (latest at u_core.u_host.u_preset0.read_data[12]$_DFFE_PN0P_/CLK), memories up to 0.803 ns

The routing stage from the unchanged clock tree of 3729640 also passed the
check, with no round needed. The setup loss of 63 ps comes from the repair on
global routes. On the new placement it inserted 499 buffers where it had
inserted none before, and the design area grew from 1,170,973 to 1,174,309
um\ :sup:`2`.

No sign-off groups were run on this layout, and no GDS was written. Finishing
from the routing stage (``FINISH_FROM=route``) keeps the blockages, so filler
placement leaves about 2,600 um\ :sup:`2` empty beside the trunk. Only the
netlist of 3729640 was tried with the full change.
