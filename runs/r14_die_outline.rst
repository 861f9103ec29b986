======================================
r14: die outline from the kit's rules
======================================

The die of r11 was 2,280 um square, sized for 20 east pads at an 82 um pitch
with the bond pads 70 um from the die edge, and neither figure came from a
rule. The floorplan section of the specification now derives them from the
SG13G2 Layout Rules, the kit's seal ring generator and the pad and bond pad
cells, and the flow sizes the die from the longest pad side:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
     - Reason
   * - Die edge to bond pad
     - 70 um
     - 59.5 um
     - seal ring inner edge 36.4 um, Pad.dR 25 um, opening 2.135 um inside
       the bond pad
   * - Gap beside a pad
     - 1 um filler and up to 20 um left at the end of the east row
     - 1 um filler beside supply pads and corners only
     - Cnt.b and TV2.b where some supply pads abut
   * - East side
     - 1,640 um
     - 1,609 um
     - 20 pads of 80 um and nine 1 um gaps
   * - Least core-to-pad gap
     - 60 um, not derived
     - 34 um
     - core ring 29 um and TM2.bR 5 um
   * - Die
     - 2,280 um, 5,198,400 um2
     - 2,228 um, 4,963,984 um2
     - goal at most 5,198,400 um2
   * - Core
     - 1,424.16 x 1,425.06 um
     - 1,424.16 x 1,425.06 um
     - unchanged, 91.2 um from the nearest pad

Pad pairs
=========

``make pad-pairs`` lays out the pad pairings of the ring, abutted and with a
1 um ``sg13g2_Filler200``, and runs the kit's DRC on them (main rules, no
density, recommended and off-grid rules left out, 1 min 41 s on three
threads)::

    pad_pair_faults: IOVdd-IOVss        gap 0 um  Cnt.b 41
    pad_pair_faults: Vdd-Vdd            gap 0 um  Cnt.b 83, TV2.b 46
    pad_pair_faults: 0 of 12 pairs 1 um apart show faults

The other abutted pairs were clean: In and Out30mA in both orders and with
themselves, In-Vdd, Out30mA-Vdd, Vdd-Vss, Vss-IOVdd, IOVss-Out30mA,
IOVss-IOVss, and a corner with Vdd, IOVss or In on its east edge. Every pad
side presents the same edges in this order, because the rows turn the pads
by rotation or by a mirror across the row. The filler therefore stays beside
every supply pad, which also covers the supply pairings that were not laid
out. Signal pads now abut. ``make pad-pairs-fails`` judges the abutted pairs
and fails, as it must.

Note that the sign-off's DRC does not count markers inside the kit's cells
("black boxes, not checked inside"), so it can't see an abutment fault in
the ring. The pad pair run is the only check of it.

Flow fixes
==========

Two stages needed a change on the new outline.

The clock tree stage failed its placement check, because six fixed trunk
cells (among them the root gates of bist and detector and three leaf buffers)
lay under the keep-out frames of their neighbours. Each frame is now cut
around the other trunk cells (commit b8d4622).

In the engineering change, the slew and capacitance repair put two
``sg13g2_buf_1`` on ``A_DOUT[30]`` of P0 and took the worst slow setup from
+0.941 to +0.701 ns. Setup is now repaired up to 1 ns of slack (trials at
0.9, 1.0 and 1.2 ns gave +0.875, +0.955 and +0.945 ns). The first sign-off
timing then read +0.083 ns of hold in shift and capture at the fast corner,
on a scan hop into ``u_fifo.read_data[7]``, because no stage timed the
chains for hold. The stage now also repairs hold in shift at the fast corner
(19 hold buffers). Both are in commits a73a8c3 and dccdb08.

Results
=======

The flow ran from synthesis to the filled GDS in ``build/holmium_rdc``, with
the router on four threads, and the stages from the floorplan on were run
again after each flow change, last at commit dccdb08. Each run from the
floorplan to the final database took under a minute, and the GDS 15 minutes. Synthesis gave the same
30,626 cells and 4,283 registers as r11. Sign-off ran with ``--only drc`` and
``--only slack``::

    PASS  drc          3 of 3 items passed, 470 s
    PASS  slack        84 of 84 items passed, 122 s
    figures: period_ns=7.5 setup_slack_ns=0.93937 hold_slack_ns=0.14207

The DRC ran the kit's main rules and the density rules with no marker, so
the seal ring, the bond pads at their new offset and the fill of the narrower
band between them raised nothing. It left out 937 Pad.fR markers where a bond
pad meets its pad cell, as in r11. The GDS of commit a73a8c3, before the shift
hold repair, had passed the same DRC (463 s), and its timing had read
+0.939 ns setup and +0.083 ns hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - Global route, overflow markers
     - 43
     - 4
   * - Global route, slow setup and fast hold after repair
     - +0.615, +0.100 ns
     - +0.732, +0.100 ns
   * - Detailed route, slow setup and fast hold (router's extraction)
     - +0.880, +0.086 ns
     - +0.941, +0.083 ns
   * - Detailed route violations
     - 0
     - 0
   * - Final, slow setup and fast hold (router's extraction)
     - +0.879, +0.137 ns
     - +0.955, +0.142 ns
   * - Sign-off setup, worst mode and corner
     - +0.891 ns
     - +0.939 ns (func, slow)
   * - Sign-off hold, worst mode and corner
     - +0.119 ns
     - +0.142 ns (func, shift and capture, fast)
   * - Pad openings to the seal ring
     - 35.7 um (from the offset)
     - 25.235 um (``make check-seal-clearance``)
   * - Active area to the seal ring
     - not measured
     - 99.1 um
   * - Placed components without fill
     - 36,584
     - 36,839
   * - Utilization
     - 57.6%
     - 57.8%

The r11 column of the flow rows is read from the main build's reports, which
are those of the r11 layout. The four global-route markers are single-unit
congestion, two at the pad pins of spi_sclk and spi_cs_n at the pad ring's
inner edge and two in the core, and detailed routing cleared them. The
project's checks on the final layout passed: floorplan (0 misses on the
placed design), seal ring clearance, signal layers, clk trunk width and clock
insertion (1.690 to 1.853 ns at the slow corner, port registers within
0.084 ns of the divider). The bad inputs of the floorplan check and the seal
ring clearance check failed as intended.

Not run
=======

LVS, antenna, IR, EM, power, the netlist simulations, equivalence, the
goals (die_area_um2 among them) and the other sign-off groups were not run
on this layout, and neither were the kit's extra DRC rules nor ``make ci``. The README still gives the r11 die until a whole
sign-off of this layout. The wedge-bonding figure Pad.dR was chosen over
Pad.d (7.5 um), which would allow a 41.8 um offset and a 2,193 um die, for
an assembly that accepts it.
