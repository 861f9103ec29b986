=====================
Holmium-RDC releases
=====================

Release 1.6
===========

Release 1.6 is a functional change on release 1.5's routed database, built by
``make settle-eco`` from settle/. It mends one defect of release 1.5's capture,
found by simulating release 1.5 at its ports against the specification. Its
layout is the one that commit 9a67944 builds, and its sign-off runs and
records are run r40. The patches of settle/ apply to release 1.5's patched
copy, so the RTL of rtl/ and the patches of eco/, metal/, pads/ and fix/ stay
as they are.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Defect in release 1.5
     - Cause
     - Mend (patch)
   * - A read that started 3 to 7 clk cycles after a datapath soft reset
       ended the drain took the earlier read's last ADC words into its AGC and
       baseline.
     - In READ the FIFO keeps one word back, and words of the earlier read
       were still in it or on their way from the adc side when the new read
       started. Nothing marked them as the earlier read's.
     - A read starts only after ``capture_enable`` has been low and
       ``capture_busy`` 0 for 15 cycles in a row, and the capture's gate stays
       open until then (10). Such a read starts up to 25 cycles later.

The drain test's new reads fail on release 1.5's RTL and pass on release
1.6's (``make settle-bench-release-fails``). The host's unit bench checks the
wait cycle by cycle and fails on a sequencer without it (``make
settle-unit-release-fails``).

Layout change
-------------

The change runs release 1.5's flow on release 1.5's routed database. The
netlist comparison copies the cones of 20 registers: 13 of the sequencer,
four of them the new count, and seven equalizer product bits whose new logic
differs from the layout's on the comparison's random values although their RTL
is unchanged. It names the new registers' outputs afresh where the layout has a net of the
same name (design review I9). The new registers get a leaf buffer of their own
on the core clock's tree. Repair aims for 0.4 ns of setup without touching a
cell of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result (run r40)
     - Release 1.6
     - Release 1.5 (r39)
   * - Sign-off, typical and worst-case current corner
     - ``SIGNOFF OPEN``, 31 and 30 passed, open: routing
     - ``SIGNOFF OPEN``, 30 and 30 passed, open: routing
   * - Worst setup and hold (sign-off)
     - +0.127 ns, +0.117 ns
     - +0.133 ns, +0.117 ns
   * - Memory test mode at the slow corner, select timed
     - +0.059 ns; the select +6.56 ns in two cycles
     - +0.064 ns; the select +6.58 ns in two cycles
   * - Board windows, setup and hold
     - +1.014 ns, +0.892 ns
     - +1.014 ns, +0.892 ns
   * - Cells added, removed, resized, moved
     - 141, 63, 0, 0
     - 6,311, 4,805, 0, 0
   * - Power, typical and worst corner
     - 77.0 mW, 93.7 mW
     - 76.9 mW, 93.6 mW
   * - Supply EM at 1.25 times, typical and worst corner
     - 73.7%, 81.8%
     - 73.5%, 81.7%
   * - Static drop at 1.25 times, typical and worst corner
     - 0.62%, 0.63%
     - 0.61%, 0.61%
   * - Idle standard-cell power
     - 7.0%
     - 6.9%
   * - Coverage, mutants
     - 98.77%, 98.03%; 26 of 30, 19 of 20
     - 98.77%, 97.73%; 26 of 30, 19 of 20

The sign-off's mutant draw leaves release 1.5's survivors, and the
equalizer's unit bench still catches the two in the LMS result queue
(``make settle-mutant-survivors``). Release 1.6 is **not signed off**: the
open item is routing's ``top_layer`` ``tool:`` row, as in every release.
Release 1.4's own checks of the pad ring and the kit's extra DRC rules were
not run on release 1.6.

Release 1.5
===========

Release 1.5 is a functional change on release 1.4's routed database, built by
``make fix-eco`` from fix/. It mends eight defects of release 1.4's read channel
and memory test, found by simulating release 1.4 at its ports against the
specification. Its layout is the one that commit 6c5126c builds, and its
sign-off runs and records are run r39. The patches of fix/ apply to release
1.4's patched copy, so the RTL of rtl/ and the patches of eco/, metal/ and
pads/ stay as they are.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Defect in release 1.4
     - Cause
     - Mend (patch)
   * - The LMS update applied about one final pair in four.
     - An update started only while the replica filter was idle, and the
       filter was busy for three cycles of each update.
     - The replica filter and the sign compare are pipelined and take a pair
       every cycle. ``y`` of final pair ``m`` uses the taps that the updates
       up to pair ``m-3`` left (10).
   * - At ``mu_shift`` 7 or more a tap could only rise, and a long read lost
       lock.
     - ``(sign(e) * x) >>> mu_shift`` rounds down.
     - The step is ``sign(e) * round(x / 2**mu_shift)``, halves away from
       zero, and 8 to 15 act as 7 (11). The reference model changes with it.
   * - A read's last ADC words stayed in the capture FIFO when its drain
       ended early, and the next read started with them.
     - The capture's clock gate closed while words were still in the FIFO or
       on their way.
     - The capture's gate stays open through a datapath soft reset, and the
       detector's quiet count restarts in READ (40).
   * - The loop latency assertion fired after a capture soft reset in READ.
     - The timing error carried the tag of a sample that had waited in the
       FIR history through the stop.
     - A capture soft reset in READ restarts the timing detector, which skips
       its first three slicer cycles (41).
   * - After a capture soft reset in READ the timing loop could stay half a
       bit off.
     - The dropped words moved the sampling phase, and the hang-up detector
       was not restarted.
     - The same restart takes in the loop filter and the hang-up detector; the
       NCO and the interpolator run on (41).
   * - The AGC's first tracking word was compared with the acquisition
       target.
     - The word count rose one stage later than the compare.
     - Each word is counted as it enters the compare stage, and its phase is
       carried to the accumulator (20).
   * - A read's padded last byte could leave in the ``dec_clk`` period after
       the byte before it.
     - The port register took a queued byte at every fall of ``dec_clk``.
     - A byte is taken only after a period without one (30).
   * - The BIST select's switching was timed in no 7.5 ns mode.
     - Case analysis held the select in both modes at 7.5 ns, and the first
       March write came with the select's rise.
     - The select rises a cycle ahead of the first write (50), the wrappers
       and the test engine assert that nothing is asked of them in the cycle
       after it changes (51), and the memory test mode gives its paths two
       cycles (fix/bist.sdc).

Every defect has a bench case that fails on release 1.4's RTL and passes on
release 1.5's (``make fix-bench-release-fails`` shows each one's first error
line); the long read at 11 taps is a unit bench of ``rdc_core``
(``make fix-core-longread``, ``make fix-core-longread-fails``).

Layout change
-------------

The change synthesizes the patched RTL with release 1.1's script and compares
it with release 1.4's netlist. Every register whose input changed (461) gets
its whole cone copied from the new netlist, down to registers and ports,
because reusing layout nets by their values on random inputs had given the
hang-up detector wrong counts and a replica filter product bit a wrong value
(design review I6). The 52 removed registers leave their scan chains, each
chain then running from the removed flop's scan input. New cells are kept off
the clock trunk's wires until they are legal (I7), and the forwarded outputs'
port registers hand their new loads to buffers beside them (I8). Repair aims
for 0.4 ns of setup without touching a cell of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result (run r39)
     - Release 1.5
     - Release 1.4 (r38)
   * - Sign-off, typical and worst-case current corner
     - ``SIGNOFF OPEN``, 30 and 30 passed, open: routing
     - ``SIGNOFF OPEN``, 30 and 30 passed, open: routing
   * - Worst setup and hold (sign-off)
     - +0.133 ns, +0.117 ns
     - +0.169 ns, +0.125 ns
   * - Memory test mode at the slow corner, select timed
     - +0.064 ns; the select +6.58 ns in two cycles
     - -0.893 ns on the select in one cycle, untimed in its own mode
   * - Board windows, setup and hold
     - +1.014 ns, +0.892 ns
     - +0.847 ns, +0.877 ns
   * - Cells added, removed, resized, moved
     - 6,311, 4,805, 0, 0
     - 116, 0, 24, 0
   * - Power, typical and worst corner
     - 76.9 mW, 93.6 mW
     - 75.1 mW, 91.4 mW
   * - Supply EM at 1.25 times, typical and worst corner
     - 73.5%, 81.7%
     - 71.5%, 79.4%
   * - Static drop at 1.25 times, typical and worst corner
     - 0.61%, 0.61%
     - 0.58%, 0.59%
   * - Idle standard-cell power
     - 6.9%
     - 7.1%
   * - Coverage, mutants
     - 98.77%, 97.73%; 26 of 30, 19 of 20
     - 98.76%, 97.69%; 28 of 30, 20 of 20

The two mutants of the sign-off's draw that survive in the new logic alter the
queue of waiting LMS results. The chip bench gives every waiting result the
same sign on its held levels, and the equalizer's unit bench catches both
(``make fix-mutant-survivors``). Release 1.5 is **not signed off**: the open
item is routing's ``top_layer`` ``tool:`` row, as in every release. Release
1.4's own checks of the pad ring and the kit's extra DRC rules were not run
on release 1.5.

Release 1.4
===========

Release 1.4 is a pad-ring change on release 1.3's routed database, built by
``make pads-eco`` from pads/. Its layout is the one that commit b000e1f
builds, and its sign-off runs and records are run r38. It lowers the pad
ring's switching noise at its cause: fewer outputs switch at one instant, and
each moves its charge more slowly. The RTL change is one patch
(pads/70_output_drivers.patch) that names the new pad cells. The delay cells
exist only in the layout, as repair buffers do, and the final netlist is
proved equal to the patched RTL.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - ``dec_clk``, ``dec_data[7:0]``, ``dec_valid``, ``vga_gain[7:0]`` and
       ``status`` use ``sg13g2_IOPadOut16mA``, the weakest kit driver that
       keeps their setup at least 0.8 ns positive at the slow corner.
     - 19 drivers of 30 mA switching on one core edge bounced IOVSS by
       1.15 V behind 5 nH, and quiet ``spi_miso`` entered the receivers'
       band (run r36).
   * - ``scan_out[3:0]`` and ``spi_miso`` use ``sg13g2_IOPadOut4mA``.
     - They are timed only against 40 ns clocks and keep +15.5 ns and
       +10.7 ns of setup with it. The shift case's bounce falls from 0.665 V
       to 0.410 V.
   * - 116 delay cells between the port registers and the pads delay
       ``dec_clk`` by about 2.05 ns and spread the 18 data launches over
       about 1.7 ns at the fast corner, neighbours about 0.9 ns apart.
     - Launches spread in time share the supply pads' inductance, and
       ``dec_clk``'s own edge leaves the data's switching.

Layers
------

The pads change master in place, so their layout changes inside their
outlines and no wire to them moves. The delay cells take the place of 170
fillers at the core edge beside their pads. The changed nets are routed with
every other wire held, and the router reroutes the 196 nets that lost a pad
pin, are new or crossed a delay cell's site, of which 192 changed wiring. The
sign-off's frozen check keeps the placement, the clock tree and every other
wire, and the GDS comparison by layer (``make pads-gds-xor``) finds every
difference inside a swapped pad, an added cell, a removed filler, a rerouted
wire or a refilled tile. TopVia1 to TopMetal2 and the seal ring do not
change, so a mask set for release 1.4 changes the base layers and Metal1 to
Metal5 with their vias.

Verdict
-------

Release 1.4 is **not signed off**. Its whole sign-off runs with ``--record``
ended::

    SIGNOFF OPEN holmium_rdc-pads (not signed off): 30 passed; open:
    routing; not applicable: levels, faults, record

    SIGNOFF OPEN holmium_rdc-pads-worst (not signed off): 30 passed; open:
    routing; not applicable: levels, faults, record

The open item is routing's ``top_layer`` ``tool:`` row, as in every release,
and ``make pads-signal-layers`` stands in. No ``--release`` run was made.
Every board window holds: the least setup is the gain code's +0.850 ns, the
least hold the decision bus's +0.889 ns. The ground bounce at 5 nH per
supply pad is 0.368 V when the 19 forwarded outputs fall together and
0.410 V in scan shift, against the 0.33 V limit, and every receiver
criterion of run r36 passes. The bounce misses stay listed in
``signoff/pending``. The limit is met at 4 nH. Release 1.4's targets run
alone from an empty build folder in a fresh clone at commit ac43453 rebuilt
all four releases' layouts equal to the project's byte for byte and gave
both configurations the same verdict, with ``lock`` and ``record`` passing
too (run r38).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r38)
     - Release 1.3 (r34, r35, r36)
   * - Worst setup, hold
     - +0.169 ns, +0.125 ns
     - +0.162 ns, +0.126 ns
   * - Forwarded outputs, least setup and hold
     - +0.850 ns, +0.889 ns
     - +1.073 ns, +5.210 ns
   * - Workload power, typical and worst corner (estimate)
     - 75.14 mW, 91.45 mW (pads 20.97 mW, 25.12 mW)
     - 81.35 mW, 99.72 mW (pads 27.24 mW, 33.47 mW)
   * - Ground bounce at 5 nH, together, scan shift
     - 0.368 V, 0.410 V
     - 1.15 V, 1.44 V
   * - Receivers under that bounce
     - every criterion passes
     - quiet ``spi_miso`` and, in shift, the input pads fail
   * - Supply EM at 1.25 times the current, typical, worst corner
     - 71.5%, 79.4% of half the LEF limit
     - 71.4%, 79.3%
   * - Static drop at 1.25 times, typical, worst corner
     - 0.58%, 0.59%
     - 0.58%, 0.59%
   * - Launch spread at the pads (netlist bench), fast, slow
     - 1.66 ns, 3.86 ns
     - 0.08 ns, 0.09 ns
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 98.76%, 97.69%
     - the same
   * - DRC, LVS, antennas, equivalence
     - pass
     - pass

Release 1.3
===========

Release 1.3 is a metal-only change on release 1.2's routed database, built by
``make metal-eco``. Its layout is the one that commit 2f4578d builds, and
the later commits of run r34 add its records, own checks and documents. The patches in metal/ change a copy of
release 1.2's patched RTL and bench. metal/spares.tcl wires 20 of release
1.2's 310 spare cells into the new logic; metal/hold.tcl routes the 49 nets
whose pins change in a scratch database that holds every other wire as fixed
metal, and metal/splice.tcl puts that wiring into the change's database. A
net that only gained a load keeps its wire and takes a branch to the new pin.
No cell is added, removed, moved or resized, and fillers and tie cells stay.
The metal fill keeps release 1.2's fill except in the tiles whose wires
changed. The mapping and targets are in run r33, the routing that is kept
and the sign-off in run r34, and the bench cases in run r32.

The change finds the spares by query, takes each input off its tie cell,
wires the new logic and moves two register inputs to it. The bench cases
fail on release 1.2's RTL and pass on release 1.3's (run r32), and the final
netlist is proved equal to the patched RTL (run r34).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - HANGUP bit 5, DONE, is set once the detector has no test left and
       held until the next read start.
     - Firmware could not tell a partial result from a final one (review
       row E10).
   * - FALSE_LOCK also takes the verdict of the block skipped after a move.
       A move in the read's last block stays untested and reads 1
       (specification, Timing recovery).
     - In release 1.2 FALSE_LOCK was 1 exactly when the last judged block
       moved, so it never told whether that move worked (review row E8).
   * - The DONE register is spare flip-flop ``spare_24_dfrbpq_7``, its reset
       moved from the tie cell to the detector's reset net and its clock to
       FALSE_LOCK's clock leaf.
     - The spare flip-flop is held in reset until a fix rewires it (review
       row E13). No tie-high was needed.

Layers
------

The changed wires lie on Metal1 to Metal4 with Via1 to Via3, so a mask set
for release 1.3 changes those seven layers. The base layers, Via4, Metal5,
the top metals and their vias, and every cell are as in release 1.2, which
the sign-off's frozen check holds; the GDS comparison by layer (``make
metal-gds-xor``) finds no other layer changed, and the metal fill changed in
21 tiles of 100 um, each reached by a changed wire. Two earlier attempts, in
run r33, guided the router below Metal5 and then gave it a top layer; the
first left 10 nets on Metal5, the second rerouted 4,329 nets.

Verdict
-------

Release 1.3 is **not signed off**. Its whole sign-off run with ``--record``
(run r34) ended::

    SIGNOFF OPEN holmium_rdc-metal (not signed off): 30 passed; open:
    routing; not applicable: levels, faults, record

The release run once, with ``--release``, which takes no pending row,
printed::

    SIGNOFF FAIL holmium_rdc-metal (not signed off): 31 passed; failed:
    routing; not applicable: levels, faults

The open item is the routing check's ``top_layer``, the bond pads' port
shapes on TopMetal2, which ``make metal-signal-layers`` stands in for. It is
the same fault of the command as in releases 1.1 and 1.2, and was tried again
in run r34. The equivalence check passed, where release 1.2's left one
multiplier bit undecided. The frozen check passed with 0 cells added,
removed, resized or moved, 49 nets rerouted, the ports, pins, pin order,
outline, placement, base layers and Via4 up kept, and the DONE flip-flop as
the one listed new clock sink. Worst setup is +0.162 ns and worst hold
+0.126 ns, against +0.163 ns and +0.126 ns in release 1.2 (run r34 has
every mode and corner), and the workload power is 81.35 mW against 81.34 mW.
The hand-off views are in views/metal, and the sign-off's ``rebuilt`` check
holds them.
The kit's antenna rules counted layer by layer find no marker, and its extra
DRC rules find the same rules and counts as on release 1.2's GDS (703 markers
by the kit's count, of the bond pads, pad cells and the memories' row
decoders; run r34). ``make signoff`` from an empty build folder in a fresh
clone beside the project built and signed off releases 1.1, 1.2 and 1.3
with these verdicts, and release 1.3's own checks all passed (run r34).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r34)
     - Release 1.2 (r31)
   * - Worst setup, hold
     - +0.162 ns, +0.126 ns
     - +0.163 ns, +0.126 ns
   * - Workload power, typical (estimate)
     - 81.35 mW
     - 81.34 mW
   * - Sustained read, capacity
     - 1.4252, 1.5002 bits a cycle
     - 1.4252, 1.5002 bits a cycle
   * - Cells synthesized from the patched RTL
     - 33,048 (the layout keeps release 1.2's cells)
     - 33,087
   * - Coverage, lines and branches
     - 98.76%, 97.69% (r32)
     - 98.75%, 97.68%
   * - Random start states, read start delays, loop latency
     - 200 of 200, 360 of 360, 10 cycles (r33)
     - 200 of 200, 360 of 360, 10 cycles
   * - Mutants, all and control
     - 28 of 30, 20 of 20, and 9 of 9 hand-made mutants of the new logic
     - 28 of 30, 20 of 20
   * - Supply EM at 1.25 times the current, IR drop, typical corner
     - worst Metal1 pin finger at 71.4% of half the LEF limit, 0.58%
       (current check as corrected in run r35)
     - the same, 71.4% and 0.58%
   * - DRC, LVS, antennas, IR
     - pass; the kit's antenna rules layer by layer: no marker; its extra
       rules: the same 703 markers as release 1.2
     - pass

Worst-case current corner
-------------------------

Release 1.3's layout is also judged at the corner that draws the most
current, with its own configuration ``signoff/holmium_rdc_metal_worst.toml``
(the power analysis at the fast 1.32 V libraries) and the same limits. Its
whole run with ``--record`` (run r35) ended::

    SIGNOFF OPEN holmium_rdc-metal-worst (not signed off): 30 passed; open:
    routing; not applicable: levels, faults, record

At 1.25 times the read's current, the static drop is 0.59% and the worst
core supply segment is at 79.3% of half its LEF limit. With the 3.68 mW
leakage bound at a 125 C junction and the 15% glitch power of a
delay-annotated slice added, both estimates, they are 0.71% and 95.6%, and
idle standard-cell power is 10.8% of the read's with the leakage bound. The
I/O supply pads and rails pass, below 1% of their derated limits. The layout
therefore stays release 1.3's, and the hand-off gains the worst-corner
report: the power guide's Worst-case current corner, the integration notes'
current of every supply pad, and run r35. The configuration's sign-off run
was made at commit fe5b6a6 and its own checks at commit ab4cf81. ``make
signoff`` from an empty build folder in a fresh clone at commit ab4cf81 gave
releases 1.1 and 1.2 run r31's verdicts, release 1.3 ``SIGNOFF OPEN`` (31
passed, open: routing) with every own check passing, and the worst-case
configuration the same verdict, with its EM, IR, idle, hot leakage and glitch
checks and their bad inputs passing with the figures above. Its I/O supply
checks were run in the project's build (run r35).

The current density check was corrected in the same run to judge short
segments on the cell pin fingers they reach. At the typical corner it puts
release 1.1's worst segment at 66.2%, release 1.2's at 71.4% and release
1.3's at 71.4%, within the limit.

One figure of that report misses a limit of the project's own: the decision
bus, ``dec_valid`` and ``dec_clk`` switching together give about 1.5 V of
ground bounce behind 5 nH per supply pad, against 0.33 V. Its cause is the
inductance of the few supply pads beside the group, which decoupling on the
die, the one supply-only remedy, can't bring down far enough, so it is listed
in ``signoff/pending``, and no supply-only release was made.

Run r36 then modelled the whole pad ring with every group that switches on
one core edge. The four IOVSS pads share the current, so their placement
can't lower the bounce, which is 1.15 V for the decision bus, gain code and
status together and 1.44 V in scan shift. ``dec_clk`` and the forwarded
outputs stay clear of the receivers' band, but quiet ``spi_miso`` enters it,
and in scan shift so does the input pads' switching point
(``check-io-victims``, listed in ``signoff/pending``). The change that meets
every receiver criterion and brings the bounce to 0.31 V delays
``dec_clk``, spreads the forwarded outputs' launches with delay cells and
uses 16 mA pads. It needs new cells in the core and is left to release 1.4.
The integration notes ask the board for at most 2 nH per supply pad until
then.

Run r37 built that change as release 1.4's candidate (``make pads-eco``): the
19 forwarded pads at 16 mA and 116 delay cells, ``dec_clk`` 2.05 ns later and
the data launches spread over 1.63 to 1.74 ns at the fast corner. It keeps
+0.845 ns of setup and +0.918 ns of hold at the slow corner, routes with no
violation, is proved equal to its RTL, and passes every receiver criterion,
but on-chip variation on the chains leaves less spread than planned, and the
bounce is 0.374 V at 5 nH (met at 4 nH). It has no sign-off run, bench run or
views yet, so it is not a release.

Release 1.2
===========

Release 1.2 is commit 98b807b. It is a functional change on release 1.1's
routed database, built by ``make eco``: the patches in eco/ change a copy of
release 1.1's RTL, bench and cases, synthesis builds the changed netlist, and
a script writes only the missing logic into the routed layout, with spare
cells, and routes the changed nets. Ports, clocks, pads, memories, floorplan,
die and every start cell's place stay as in release 1.1. The change's targets
and trials are in run r26. Run r30 removed the copied multiplier cone of an
earlier layout (commit 984fd55, run r29) and added the trunk step. ``make
signoff`` from an empty build folder and the release run are in run r31.
The envelope figures come from run r28.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - The hang-up detector's half step bypasses the kick clamp and is
       applied forward or backward, whichever keeps the kicked position in
       the NCO's hold window.
     - In release 1.1 the clamp and the hold cut 15 of 48 forced moves short
       in zone 0 and 8 in zone 15, by up to 0.92 samples (review row B4,
       r25).
   * - HANGUP bit 4, FALSE_LOCK, keeps the verdict of the last judged block.
     - No status showed a false lock still present at the end of a read
       (review row B5).
   * - 310 spare cells in 31 groups, inputs tied low.
     - Later fixes can then be made in metal only (integration notes, Spare
       cells).
   * - The reference model has the RTL's timing loop (``--timing-loop``).
     - Release 1.0's RTL read corners that the old model failed, because the
       two loops start and step differently (r24). A regression case that
       fails on release 1.0's RTL came from it.
   * - The change's routing steps route again any clock trunk net that they
       narrowed beyond the start's pieces.
     - The detailed router also reroutes untouched nets. In run r29 it left
       3.65 um of the clk trunk at the default width (r30).

Verdict
-------

The release is **not signed off**. ``make signoff`` from an empty build
folder at commit 03a363f (r31) ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 29 passed; open: routing;
    not applicable: lock, frozen, levels, faults
    SIGNOFF OPEN holmium_rdc-eco (not signed off): 29 passed; open: equiv,
    routing; not applicable: lock, levels, faults

The lock check found no locked limits in that clone and passed when run on
its own. The release run at 98b807b ended::

    SIGNOFF FAIL holmium_rdc-eco (not signed off): 30 passed; failed:
    equiv, routing; not applicable: levels, faults

The two open items are the ``tool:`` rows in signoff/pending.

* The routing check's ``top_layer`` is the fault of the check that release
  1.0's section describes. ``make check-signal-layers`` stands in.
* The equivalence check leaves one bit of the replica filter's multiplier
  undecided (``product[24]``), although that bit's cone reads only 16
  registers. The change does not touch that unit. The layout keeps release
  1.1's multiplier while the changed RTL's synthesis built it anew, and the
  proof's conflict limit ends first. ``make eco-equivalence`` proves the
  changed layout's netlist equal to the changed RTL and stands in.

Both rows were tried again with the command's corrected notes and gave the
same result (r30). Every own check of the change passed in r31 but one, a
listed miss: the bad input of ``make eco-equivalence`` ended with no answer,
not with a difference.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r31)
     - Release 1.1 (r22, r31)
   * - Cells added, removed, moved, resized
     - 2,385 added (310 spares), 826 removed, 0 moved, 0 resized, 4,330 nets
       rerouted
     - (start)
   * - Operating envelope in the model, RTL loop, 12-word round trip
     - 0 of 20,480 on 40 unused seed sets, 0 of 10,240 at amplitude 0.80,
       0 of 1,024 RTL reads, none differing from the model (r28)
     - 0 of 20,480 with the model's own loop (r20)
   * - Worst setup
     - +0.163 ns (bist), +0.356 ns func
     - +0.199 ns (bist), +0.914 ns func
   * - Worst hold
     - +0.126 ns
     - +0.136 ns
   * - Cells
     - 31,823 (33,087 synthesized)
     - 31,188
   * - Workload power (estimate)
     - 81.34 mW
     - 80.35 mW
   * - Coverage
     - 98.75% lines, 97.68% branches
     - 97.3% lines, 96.3% branches
   * - Mutants
     - 28 of 30, 20 of 20 in control
     - 27 of 30, 20 of 20 in control
   * - Kit's extra DRC rules
     - 703 markers of four rules (M2.c1 12, inside the kit's memories; Pad.kR 576, Pad.d1R 111, Pad.dR 4), on r30's GDS
     - not run
   * - Antenna rules counted layer by layer
     - 0 markers
     - 0 markers

Known weaknesses
----------------

* Two ``tool:`` rows, the routing check's ``top_layer`` and one undecided
  equivalence point, and the listed miss of ``make eco-equivalence-fails``,
  as above.
* The kit's extra DRC rules ran on run r30's GDS, whose DEF equals r31's.
  They gave 703 markers of the kit's pad and memory cells, as in release
  1.0. They have not run on release 1.1's GDS.
* Review rows B6, B9, E8, E10, E13 and E14 are open (doc/design_review.rst).
* Survivor 10 of the change and release 1.0's survivor 3 are caught only by
  unit benches (review rows M1 and M2).
* Power, IR drop and EM are estimates, as for release 1.0 below.

Release 1.1
===========

Release 1.1 is commit 4c45527. It keeps release 1.0's floorplan, die, pads,
memories and clocks, and changes the read channel so that it holds lock at
the envelope's low amplitude with the board's gain round trip. Every figure
below comes from run r22 unless the text names another run. ``make signoff``
started from an empty build folder and ran again on the same build at
commit 76399ef, once the hand-off views and recorded figures were
regenerated from it. The release run ran once, at 4c45527, which adds one
testbench case. The envelope figures come from run r20 and the pre-tree
latency estimate from run r21.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why
   * - The chip tolerates a gain round trip of up to 12 ADC words (120 ns)
       from the ``vga_gain`` port register to the first word at the new gain,
       and the model and the bench apply it.
     - Release 1.0 had no round trip in the model or the bench (review row
       A5). With it, 1.0's presets fail 71 of 11,776 model reads (r20).
   * - The AGC sums ``target - |x|`` over windows of whole preamble periods,
       moves once a window and holds 22 words (record word 26). Each read
       starts with a hold.
     - A sign loop at step shift 0 hunts by 10 to 20 codes with the round
       trip, and the preamble's magnitudes make it weak (r20).
   * - A hang-up detector moves the phase by half a bit when a block of the
       preamble holds many L2 or L6 decisions and few L3 or L5 (record word
       27). HANGUP (0x0C) reports its moves.
     - The preamble's false lock near half a bit is stable in some zones at
       the right gain, so no AGC setting removes it (r19, r20).
   * - The constraints estimate clk and dec_clk latencies until the clock
       tree is built.
     - Placement read the forwarded outputs at -3.51 ns while they passed
       behind the tree. Now +0.96 ns at placement and +0.82 ns behind the
       tree (r21, r22).

Verdict
-------

The release is **not signed off**. The last whole sign-off run in ``make
signoff`` ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
    not applicable: frozen, levels, faults

and the release run, which takes no pending row, ended::

    SIGNOFF FAIL holmium_rdc (not signed off): 30 passed; failed: routing;
    not applicable: frozen, levels, faults

The open item is ``routing:top_layer``, a fault of the check listed in
signoff/pending as release 1.0's section below describes. ``make
check-signal-layers`` stands in for it and passes. The own checks passed
except two bad inputs that no longer fail their checks, both listed misses:
``make check-start-states-fails`` (as in 1.0) and ``make
check-read-phases-fails``, whose old preset image the read start sweep now
reads cleanly with the 12-word round trip in the bench's ADC model.

Views
-----

The three Liberty views are regenerated and committed, and the LEF is
unchanged. The ``rebuilt`` check of the whole sign-off run found them equal
to the rebuilt ones. The power guide and the integration notes carry this
run's tables, generated by ``make doc-figures DOC_RUN=r22 DOC_COMMIT=76399ef``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r22)
     - Release 1.0 (r18)
   * - Operating envelope in the model, 12-word round trip
     - 0 of 20,480 reads fail on 40 held-out seed sets, 0 of 10,240 at
       amplitude 0.80 (r20)
     - 71 of 11,776 fail with the round trip; 13 of 11,264 without it
       (r19)
   * - Worst setup
     - +0.199 ns (bist), +0.914 ns func
     - +0.485 ns (bist), +0.777 ns func
   * - Worst hold
     - +0.136 ns
     - +0.091 ns
   * - Cells
     - 31,188 (32,410 synthesized, 39,045 placed)
     - 30,618 synthesized, 38,107 placed
   * - Workload power (estimate)
     - 80.35 mW
     - 82.74 mW
   * - Idle standard-cell power
     - 7.2%
     - 7.3%
   * - IR drop at 1.25 times
     - 0.57%
     - 0.62%
   * - Supply EM, worst
     - 56% of the halved limit
     - 60% of the halved limit
   * - Coverage
     - 97.3% lines, 96.3% branches
     - 97.1% lines, 96.3% branches
   * - Mutants
     - 27 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control

Known weaknesses
----------------

* The bench case of r19's false-lock corner passes on 1.1 and also on 1.0's
  RTL, so it was not seen to fail on 1.0. The RTL of 1.0 read 21 corners
  correctly where the model fails, and the cause of that difference between
  the model and the RTL was not found.
* Review rows B4, B5 (partly), B6 and B9 are open: a half-bit move cut short
  in zone 0, a wrong move in the last blocks, a late read gate, and
  amplitude steps in the data with no AGC hold input.
* Mutants are 27 of 30, one below release 1.0: this run's equivalence proofs
  of the interpolator's ``early_product`` reset and of ``sample0``'s reset
  value ended undecided (r22). Neither can be seen at the chip's ports.
* The RTL comparison rests on random cycles for 434 of 15,473 points.
* The kit's extra DRC rules were not run on this GDS.
* Power, IR drop and EM are estimates, as for release 1.0 below.

Release 1.0
===========

Release 1.0 is the PRML read-channel chip ``holmium_rdc`` in IHP SG13G2 at
133.33 MHz, on a die of 2,193 um square with 71 pads and eight SRAMs. It is
built from commit 5a629aa. Every figure below comes from run r18 on that
commit unless the text names another run: ``make signoff`` from an empty build
folder, then ``signoff run signoff/holmium_rdc.toml --release`` on the same
build. Later commits add documents, run records, the layout picture and
targets that report or check outside ``make signoff``. The design,
constraints, flow and views are those of the release commit.

Verdict
-------

The release is **not signed off**. The whole sign-off run in ``make signoff``
ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
    not applicable: frozen, levels, faults

and the release run, which takes no pending row, ended::

    SIGNOFF FAIL holmium_rdc (not signed off): 30 passed; failed: routing;
    not applicable: frozen, levels, faults

One item is open in both:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Status
   * - ``routing:top_layer``
     - Open, listed in signoff/pending as a fault of the check (a ``tool:``
       row). It counts the 53 signal port shapes on the bond pads as nets
       above Metal5. A pad ring must put those shapes on TopMetal2, and no
       routed signal wire lies above Metal5. Version 1.6d of the sign-off
       command, tried again before r18, still reports it.
       ``make check-signal-layers`` stands in and passes.

Every other check of the sign-off passed in both runs: lock, design, bench,
coverage, mutants, gate-level simulation, equivalence, RTL comparison,
structure, crossings, placement, memories, grid, antennas, timing in func,
bist, shift and capture at the slow, typical and fast corners (slack, clocks,
electrical, SDC, constraints, exceptions, parasitics), power, IR drop, DRC
with the density rules, LVS, the goals, the record of figures and the
hand-off views (``rebuilt``).

Every own check of the project passed in r18. Every bad-input twin failed as
it must but one: ``make check-start-states-fails``, whose bad RTL (the LMS
guard on a read's first pair removed) reads cleanly with the zone presets of
this release. It is a listed miss, and ``make signoff`` therefore exits
non-zero. The start-state check's second bad input, the loop filter's
integrator without reset or restart, fails it as it must.

Views
-----

``make views`` builds the views from the final database into
``build/holmium_rdc/views/``. The LEF and the three Liberty files are committed
under ``views/``, and every whole sign-off run holds them to the rebuilt ones.
The integration notes say how each view is built and checked.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Committed
   * - GDS with seal ring and fill
     - ``holmium_rdc.gds``
     - no, built
   * - LEF abstract of the die
     - ``holmium_rdc.lef``
     - yes
   * - Liberty at slow, typical and fast
     - ``holmium_rdc_{slow,typ,fast}.lib``
     - yes
   * - Netlist, with and without supply pins
     - ``holmium_rdc_pg.v``, ``holmium_rdc.v``
     - no, built
   * - SPEF at each extraction corner
     - ``holmium_rdc_{slow,typ,fast}.spef``
     - no, built
   * - SDC of each mode
     - ``holmium_rdc_{func,bist,shift,capture}.sdc``
     - no, built

Figures
-------

Figures of run r18 (commit 5a629aa) against the specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Limit
     - r18
   * - Setup slack, worst mode and corner
     - 0 ns or more at 7.5 ns
     - +0.485 ns (bist, slow); +0.777 ns in func
   * - Hold slack, worst
     - 0 ns or more
     - +0.091 ns (fast)
   * - Clock insertion from the pad, slow
     - 3.5 ns or less
     - 1.874 to 1.983 ns
   * - Forwarded port registers against the divider
     - within 0.15 ns
     - +0.057 ns
   * - Sustained read
     - 1.42 bits a cycle or more
     - 1.4252
   * - Instances
     - about 31,000
     - 30,618 synthesized, 38,107 placed (58.4%)
   * - Die
     - at most 5,198,400 um2
     - 2,193 um square, 4,809,249 um2
   * - Power, sustained read (estimate)
     - reported
     - 82.74 mW: standard cells 49.65 (clock 11.91), memories 3.57, pads
       29.52
   * - Idle standard-cell power (estimate)
     - 15% of the read or less
     - 7.3% (3.62 of 49.65 mW)
   * - Static IR drop at 1.25 times (estimate)
     - 2% per rail
     - 0.62% VDD, 0.60% VSS
   * - Supply current density at 1.25 times (estimate)
     - half the LEF DC limit
     - worst Metal1 at 60% of the halved limit; none over
   * - DRC, LVS
     - clean, no waiver
     - 0 markers with density rules; LVS clean
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20
   * - Coverage
     - 90% of lines and branches
     - 97.1% of lines, 96.3% of branches

The power guide and the integration notes carry the full tables of this run,
generated by ``make doc-figures DOC_RUN=r18 DOC_COMMIT=5a629aa``.

Estimates
~~~~~~~~~

These figures rest on a typical-only or abstract model, and are estimates:

* Power (82.74 mW) and idle power are computed at the typical corner only, from the
  testbench's workload activity. Pad power uses the I/O Liberty's typical
  view, and the SRAMs' power their Liberty tables.
* Static IR drop and supply electromigration are computed from that typical
  power at 1.25 times, with no dynamic drop. IOVDD and IOVSS are not analysed,
  so their current is only a bound.
* The SRAMs, pad cells and bond pads are checked as abstracts. The sign-off's
  DRC and LVS do not look inside them.
* The Liberty views carry no derate, and drop the exceptions that end at
  ports. Their port slacks lie 25 to 155 ps below the sign-off's in r18,
  because the router's extraction gives about 4% more capacitance.

Extra DRC rules
---------------

The sign-off's DRC leaves out the kit's extra rules at this size, and the
release run says so. ``make extra-drc`` ran them once, outside CI, on the GDS
of run r18, with every table but density (75 minutes). Every marker is inside
a kit cell or from a recommended rule, and none is fixed:

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - Rule
     - Where
     - Markers
     - Reason
   * - M2.c1
     - SRAM row decoders (kit)
     - 12
     - inside the kit's memory, not changed
   * - metal1_pin_Offgrid
     - preset SRAMs and output pad cells (kit)
     - 1,312
     - the kit's own Metal1 pin shapes lie off the 5 nm grid: 1,024 markers
       in the two single-port memories, 288 in the 24 output pads
   * - Pad.kR
     - bond pad (kit)
     - 576
     - recommended; TopVia2 under the opening of the kit's bond pad
   * - Pad.fR_M2 to Pad.fR_TM2
     - bond pads and pad cells
     - 937
     - recommended 7 um exit length of each metal from a pad, where the kit's
       bond pad abuts the kit's pad cell
   * - Pad.d1R
     - bond pads and pad cells
     - 111
     - recommended 11.2 um from an opening to active area, where the bond
       pads abut the pad cells
   * - Pad.dR
     - bond pads
     - 4
     - recommended 25 um to the seal ring for wedge bonding; the die keeps
       the 7.5 um of Pad.d

Known weaknesses
----------------

* The envelope's low-amplitude corners are not met with margin. The
  reference model reads every zone at all 32 corners with the seed set that
  the presets were fitted on (run r12), but over 22 more seed sets 13 of
  11,264 corner reads failed, every one at amplitude 0.85 (runs r12 and
  r19), that is 13 of the 5,632 reads at that amplitude, about one in 430.
  Retry a sector that fails at low signal amplitude. The AGC round trip through the VGA and the ADC is not
  in the model (review row A5).
* A read gate that rises later than the preamble's start shortens the
  acquisition phase's room, and is outside the stated envelope and untested.
* Two mutants survive (r18): the preset read-data register enable, which no
  port can see and which the equivalence checker could not prove equal in
  its time budget, and the baseline's soft-reset value of ``sample0``, which
  its valid bit masks (reasoned, not proved).
* The sign-off's RTL comparison is not a full proof: 408 of 14,891 compare
  points, decision bits of the add-compare-select, rest on 20,000 random
  cycles (r18).
* The start-state check's first bad input no longer fails it (see Verdict).
* The crossing check verifies the pad reset's synchronizer chains by
  structure. It takes the pad reset into the SPI frame logic and into the test
  modes, the held read word and chip select on their written reasons; the
  testbench's crossing assertions cover the read word and chip select.
* The pad openings keep the 7.5 um minimum of Pad.d to the seal ring, which
  suits ball bonding. Wedge bonding needs 25 um and a die of 2,228 um.
