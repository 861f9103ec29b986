======================================================
r21: forwarded outputs timed with estimated latencies
======================================================

Before the clock tree every placement report of release 1.0 showed the 18
forwarded outputs (``dec_data``, ``dec_valid``, ``vga_gain``, ``status``) at
-3.51 ns, with a total of -63.09 ns, and they passed once the tree was built.
clk is ideal until then, and the timer traces no latency into a clock
generated from an ideal master. dec_clk therefore reached its port at 0 ns,
although its edge passes the divider and the 4.3 ns output pad, while the
data still passed their own pads. ``set_propagated_clock`` on dec_clk did not
help, because the divider's clock was not propagated. Synthesis saw the same
miss (3.40 ns at dec_clk), and placement sized and buffered the port
registers for it.

Fix
===

Until the tree is built, ``constraints/clocks_func.sdc`` gives clk an ideal
latency and dec_clk a source latency. The dec_clk figure is the rising edge at
the slow corner on the clock tree stage of r18, from the Liberty views:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Source
   * - clk insertion at the divider
     - 1.79
     - r18 clock tree stage; 1.883 ns with the late derate in r18's insertion check
   * - divider ``sg13g2_sdfrbpq_1``, CLK to Q, into 0.19 pF
     - 1.10
     - slow Liberty
   * - pad ``sg13g2_IOPadOut30mA``, c2p to pad, 1.59 ns edge, 10 pF
     - 4.85
     - slow Liberty
   * - total
     - 7.74
     -

The 5% derates don't act on a latency, so dec_clk gets 7.35 ns early and
8.13 ns late. clk gets 1.93 ns, the middle of r18's insertion (1.874 to
1.983 ns), so the port registers launch about as long after the divider as
they do behind the tree. One value serves both corners, which leaves the fast
corner's setup optimistic and its hold pessimistic before the tree.

The estimate is read only while ``::clock_tree_built`` is unset, which is
the case in synthesis, the floorplan, placement, mode timing of the placed
design and the tree step up to the tree. Every later read sets it, as the
sign-off does, and the constraints then remove any estimate that an earlier
read in the same session left, because a second read adds to the constraints
in force and a left source latency would replace the traced one. The view
check's model session and the idle power analysis now set the flag too.
Without that the view check failed every forwarded output by 0.45 ns in setup
and 0.35 ns in hold.

After the tree the constraints mean what they meant before. On this run's
final database, the SDC that the timer writes after reading each of the four
modes with the flag set is the same for the old and the new constraints, also
when the new ones were read once before the tree in the same session. The
early sign-off run (lock, sdc, constrained, exceptions) passed on the placed
design.

``make place-timing`` now also prints the forwarded outputs' worst slack and
misses, and ``make cts-timing`` times the built tree in every mode, one corner
to a session. With both corners in one session, the timer mixes the two
corners' latencies of dec_clk behind the tree. On r18's tree that reads
1.47 ns for ``dec_valid`` at the slow corner, against 1.87 ns in a session of
its own.

Runs
====

Both builds were run from empty build folders on 4 threads through the clock
tree in under a minute each, then ``make place-timing`` and ``make
cts-timing``. Before is commit 366bf71 (the design, constraints and flow of
release 1.0). Its figures equal those of r18. After is commit 3f2b820. Routing,
the engineering change and the final stage took one more minute.

Synthesis now meets its clocks in its own estimate and gives 30,628 cells
(30,644 before) and 2,077,844 um2 (2,079,481). The floorplan settings are
unchanged, but the core is sized from the cell area, so it came out
1,425.12 by 1,425.06 um (1,426.08 by 1,428.84 um). The die is still 2,193 um.

Forwarded outputs, worst of the 18 ports in ns, placement from the mode timing
(both corners in one session), tree from ``make cts-timing``:

.. list-table::
   :header-rows: 1

   * - Modes
     - Corner
     - Check
     - Placement before
     - Placement after
     - Tree before
     - Tree after
   * - func, bist
     - slow
     - setup
     - -3.510 (total -63.08)
     - +0.943
     - +1.847
     - +1.116
   * - func, bist
     - slow
     - hold
     - +10.592
     - +4.437
     - +4.249
     - +4.830
   * - func, bist
     - fast
     - setup
     - -0.823 (total -14.76)
     - +4.228
     - +1.446
     - +1.189
   * - func, bist
     - fast
     - hold
     - +8.012
     - +1.844
     - +5.306
     - +5.527
   * - shift, capture
     - slow
     - setup
     - +24.990
     - +24.020
     - +22.979
     - +22.822
   * - shift, capture
     - slow
     - hold
     - +4.092
     - +4.134
     - +5.816
     - +5.675
   * - shift, capture
     - fast
     - setup
     - +27.677
     - +27.305
     - +26.772
     - +26.743
   * - shift, capture
     - fast
     - hold
     - +1.512
     - +1.541
     - +2.280
     - +2.208

The test modes time these ports on the 40 ns test clock and have no dec_clk,
so the estimate doesn't apply there. At the slow corner the placement figure
is now 0.17 ns below the tree's, where it was 5.36 ns below. The fast
corner's placement figure is 3.04 ns above the tree's, because it carries the
slow corner's latency. The slow corner still binds these ports at placement.

The forwarded outputs have less slack behind the tree than before: 1.116
against 1.847 ns at the slow corner. Synthesis and placement no longer size
the port registers for the false miss. All 18 are now ``sg13g2_sdfrbpq_1``
and drive their pads directly, where before they were ``sg13g2_sdfrbpq_2``,
with an inverter pair in front of the pad on the worst ports (``dec_valid``,
``vga_gain[3]``). The divider's net also came out lighter (0.13 against 0.19 pF),
so dec_clk reaches its port 0.63 ns sooner at the slow corner. The second
effect makes the estimate 0.6 ns late for this tree, and the ideal clk
latency of 1.93 ns, 0.16 ns later than this tree's 1.77 ns at the port
registers, takes part of that back.

Overall worst slack in func, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - placement
     - slow
     - -3.510
     - +0.943
     - -0.615
     - -0.629
   * - placement
     - fast
     - -0.823
     - +4.228
     - -0.249
     - -0.256
   * - tree
     - slow
     - +0.860
     - +0.905
     - +0.137
     - +0.108
   * - tree
     - fast
     - +1.446
     - +1.189
     - +0.100
     - +0.100

The hold misses at placement are the survivor memories' write data, which
the tree step repairs. Behind the tree, bist at the slow corner came to +0.775 ns
(-0.218 before, repaired only by the engineering change), and shift hold at
the fast corner to +0.064 ns (+0.084). The tree step's report, with both
corners in one session, gave the same setup and hold as the table.

The placement report, worst slack of each path group over both corners in
func:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - clk
     - +0.83
     - +0.98
     - -0.62
     - -0.64
   * - dec_clk
     - -3.51
     - +0.93
     - +8.01
     - +1.84
   * - adc_clk
     - +3.65
     - +3.61
     - +0.15
     - +0.15
   * - spi_sclk
     - +16.43
     - +16.52
     - +0.17
     - +0.17
   * - asynchronous
     - +2.13
     - +1.99
     - +0.35
     - +0.33
   * - path delay
     - +3.85
     - +3.83
     -
     -

Apart from dec_clk, every group moved by 0.15 ns or less, and four read a
little worse. The electrical report lists the same 24 output pads as before
(the board load over the pads' own limits). To tell how much of that came from
the new netlist, the r18 netlist and floorplan were placed again with the new
constraints. That gave asynchronous +2.35 ns, path delay +4.01 ns, clk +0.78
ns and forwarded outputs +1.466 ns at placement, and +1.767 and +1.359 ns
behind the tree. The groups spread by about this much between placements of
one netlist, so no loss can be pinned on the estimate.

Placement has 35,051 components (35,715 before) and 1,147,264 um2 of cells
(1,153,418), and the tree stage 36,372 (37,239) and 1,169,271 um2
(1,180,729).

Report lines, after:

.. code-block:: text

    flow: placement
    worst slack max 0.93
    worst slack min -0.64
    tns max 0.00
    slow forwarded_setup_wns 0.943 tns 0.000 ports 18
    fast forwarded_setup_wns 4.228 tns 0.000 ports 18
    flow: timing in func at the slow corner behind the tree
    slow setup_wns 0.905
    slow forwarded_setup_wns 1.116 tns 0.000 ports 18

Routed
======

Routing, the engineering change and the final stage ran on the new tree. The
final report read setup +0.951 / hold +0.322 ns at the slow corner and
+1.159 / +0.140 ns at the fast one (r18: +0.833 / +0.338 and
+1.302 / +0.133), with 4 global-route overflow markers (r18: 1) and no router
DRC violation. The clock checks and the sign-off's slack, clocks and
electrical groups (``--only``) passed on that layout:

.. code-block:: text

    check_clock_insertion: insertion 1.714 to 1.843 ns (latest at u_core.u_host.u_preset0.read_data[15]$_DFFE_PN0P_/CLK), memories up to 1.775 ns
    check_clock_insertion: divider at 1.728 ns, 18 port registers, largest gap +0.051 ns at u_core.u_detector.u_forward.status$_DFFE_PN0P_/CLK
    check_trunk_width: passed, every trunk wire at least 2.0 times the least width
    figures: period_ns=7.5 setup_slack_ns=0.92581 hold_slack_ns=0.11793

The sign-off's worst setup is +0.926 ns in func and bist (r18: +0.485 in
bist, +0.777 in func) and its hold +0.118 ns (+0.091). Its forwarded outputs
read +1.107 / +1.169 ns setup at slow / fast (r18: +1.516 / +1.293) and
+4.996 / +5.627 ns hold (+4.683 / +5.496). The view check passed at slow and
fast, the equivalence of the placed netlist passed and the floorplan check
found no miss.

Not checked: the GDS, fill, DRC, LVS, the whole sign-off run, the netlist
simulations and the power, IR and EM checks on this layout. The idle power
analysis that now sets the flag was not run. The hand-off views in
``views/`` are still those of release 1.0, and this layout's differ from them.
