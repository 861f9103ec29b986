=====================================================================
r39: release 1.5, the functional change, judged at both power corners
=====================================================================

Release 1.5 mends eight defects of release 1.4 in one functional change of
release 1.4's routed database. Both sign-off configurations end ``SIGNOFF OPEN`` with only
routing's ``tool:`` row open, every defect has a bench case that fails on
release 1.4's RTL, and the changed layout's netlist is proved equal to the
patched RTL.

The layout is the one that commit 6c5126c builds. The sign-off runs were made
at commits eb16e80 (typical corner) and 2462d83 (worst-case current
corner), which add only records and documents.

Defects and bench cases
=======================

Each defect's case fails on release 1.4's RTL and passes on release 1.5's.
``make fix-bench-release-fails`` runs release 1.5's bench on release 1.4's
RTL with the wrappers' select assertion added, and prints the first line of
each defect::

    fix bench: defect 1 shows: 315403000 ERROR tap 0 fell by 2 over 1536 final pairs, expected 5 to 7
    fix bench: defect 2 shows: 388243000 ERROR tap 0 went from 0 to 0 at mu_shift 7 where it must fall
    fix bench: defect 3 shows: 342951000 ERROR read at -96 after a datapath soft reset in the drain decodes 14 one bits
    fix bench: defect 4 shows: ERROR: build/holmium_rdc_fix_release/src/rtl/rdc_timing.sv:202: [ProcAssertFail] concurrent assertion failed
    fix bench: defect 5 shows: 106155000 ERROR capture soft reset cleared 50 cycles after two frames: no decoded bits match from sent bit 2742
    fix bench: defect 6 shows: 830336000 ERROR windows across the change after 105 words: gain code 121, expected 122
    fix bench: defect 7 shows: 189197000 monitor: byte 0x00 in the dec_clk period right after the byte before it
    fix bench: defect 8 shows: ERROR: build/holmium_rdc_fix_release/src/rtl/rdc_sram_2p256x16.sv:44: [ProcAssertFail] concurrent assertion failed

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Defect
     - Mend
     - New case
     - On release 1.4
   * - 1
     - pipelined replica filter, an update for every final pair (patch 10)
     - ``+test=adapt``: held level 8 at ``mu_shift`` 3, each update lowers
       every adapted tap by one unit
     - tap 0 fell by 2 over 1,536 final pairs, 5 to 7 expected
   * - 2
     - step rounded to nearest, 8 to 15 act as 7 (11)
     - ``+test=adapt`` at level 120 with ``mu_shift`` 7 and 15;
       ``+test=longread`` at the reset ``mu_shift`` of 7 (48,000 bits);
       ``make fix-core-longread`` at 11 taps
     - taps do not fall; the long read slips at bit 37,312, and at 11 taps at
       bit 17,393 with the early taps crept to 9
   * - 3
     - capture gate open through a datapath soft reset, quiet count restarted
       in READ (40)
     - ``+test=drain``: a read at +96 ended by a datapath soft reset in DRAIN
       or a read gate pulse, then a read at -96
     - 14 and 6 one bits from old words
   * - 4
     - a capture soft reset in READ restarts the timing detector (41)
     - ``+test=resets``: three capture soft resets and one datapath soft
       reset at 35% of a zone-15 sector
     - the loop latency assertion fails in all three capture reads
   * - 5
     - the same restart takes in the loop filter and hang-up detector, the NCO
       runs on (41)
     - ``+test=resets``: every bit right from 1,088 bits after each reset
     - two of the three capture reads fail on bits
   * - 6
     - words counted in the compare stage (20)
     - ``+test=acquire``: acquisition lengths 105 to 107, sign loop and
       windows across the change
     - three of six reads one or two gain codes off
   * - 7
     - a byte taken only after an empty ``dec_clk`` period (30)
     - the monitor in every run, and 24 short reads in ``+test=drain``
     - bytes in adjacent periods in eight runs
   * - 8
     - select a cycle ahead of the first write (50), assertions (51), two
       cycles in the memory test mode (fix/bist.sdc)
     - ``+test=bist`` with the wrappers' assertion; ``make
       fix-bist-select-fails`` times release 1.4 in its own memory test mode
     - the assertion fails in the delay line's and survivor memories'
       wrappers; the select's paths are untimed, and -0.893 ns when timed in
       one cycle

The bench stays at twelve runs. The sign-off's bench check ran all twelve in
Verilator, with the build, in 310 s.

Change
======

``make fix-netlist`` compares release 1.5's synthesized netlist with release
1.4's::

    changed_inputs 922
    added_registers 76
    removed_registers 52
    added_cells 5969
    fix: copying the cones of 461 registers

The first change built the changed cones by reusing any layout net whose
values on the random inputs matched. The netlist then failed the acquire run
in the hang-up detector (15 errors, half-bit moves counted wrong), while the
synthesized netlist passed, and the equivalence check found a replica filter
product bit apart. Copying the whole cone of every register whose input
changed (461 registers) cured both: the equivalence check passes, and all
twelve bench runs pass on the final netlist in the simulator from an unknown
state.

The change stage placed and routed the new cells, and the repair resized and
added a few::

    cells_added 6287
    cells_removed 4753
    clock_buffers 12
    nets_rerouted 7858
    drc_violations 0
    fix: no narrowed trunk piece beyond the start's 3
    repair_cells_added 24
    repair_cells_resized 24
    nets_rerouted 111
    drc_violations 0

Three more findings shaped the stage (design review I4, I7, I8):

- The 31 spare flip-flops read as removed registers, and the one that release
  1.3 made the hang-up detector's done register as a new one. The comparison
  now names that spare as its register and leaves the unused ones out.
- The 52 removed registers were scan flops: each removed flop's successor on
  the chain now takes its scan input. Chain 1 is 52 flops shorter (1,077),
  and the scan shift bench passes on the traced chains.
- New cells under the clock trunk made the router narrow it (ten pieces in
  the first route, and one left after five rounds of rerouting the trunk).
  Placement blockages over the trunk's wires left none.
- The new loads on the forwarded outputs' port registers moved ``dec_clk``
  0.2 ns later and cut ``dec_data[1]``'s board hold to 0.79 ns; buffers
  beside the registers took it back to 0.892 ns.

A capture soft reset first restarted the whole timing loop, NCO included.
The change then rebuilt the NCO phase's cones, and the kick to phase path
read -0.27 ns at the slow corner with no repair gain. The NCO and
interpolator now run on through that reset, which the bench cases of defects
4 and 5 still pass. The repair aims for 0.4 ns, where release 1.2's 1 ns left
the hang-up detector's copied cones at -0.014 ns.

Timing
======

``make fix-timing`` times every mode at both corners on extracted wires, with
release 1.4 timed the same way beside it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (release 1.4)
     - Hold (release 1.4)
   * - func, slow
     - +0.250 ns (+0.255)
     - +0.377 ns (+0.377)
   * - func, fast
     - +1.159 ns (+1.076)
     - +0.118 ns (+0.125)
   * - bist, slow, select in two cycles
     - +0.064 ns (+0.101)
     - +0.377 ns (+0.377)
   * - shift, slow
     - +15.462 ns (+15.492)
     - +0.377 ns (+0.377)
   * - board windows, slow
     - +1.014 ns, ``vga_gain[0]`` (+0.847)
     - +0.892 ns, ``dec_data[1]`` (+0.877)

The BIST select reaches 374 endpoints, with +6.58 ns of setup in its two
cycles and +0.83 ns of hold at the slow corner (``make fix-bist-select``).

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power
     - Static drop
   * - signoff/holmium_rdc_fix.toml
     - ``SIGNOFF OPEN holmium_rdc-fix (not signed off): 30 passed; open: routing``
     - 76.90 mW (release 1.4: 75.14 mW), pads 20.96 mW
     - 0.485%
   * - signoff/holmium_rdc_fix_worst.toml
     - ``SIGNOFF OPEN holmium_rdc-fix-worst (not signed off): 30 passed; open: routing``
     - 93.60 mW (release 1.4: 91.45 mW)
     - 0.489%

The open item is routing's ``top_layer`` ``tool:`` row, and ``make
fix-signal-layers`` stands in. Bench, coverage (98.77% lines, 97.73%
branches), gate simulation, equivalence (which left release 1.2's multiplier
bit undecided and now passes), rtl, DRC, LVS, antennas, slack, electrical,
the frozen check (6,311 cells added, 4,805 removed, none resized or moved)
and the rebuilt views pass. Mutants pass at 26 of 30 and 19 of 20; survivors
8 and 102 lie in the new queue of LMS results, and the equalizer's unit bench
catches both (``make fix-mutant-survivors``). The first whole typical run
failed the frozen check on the 52 removed registers, which the exceptions
now list, and the record.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make fix-bench-release-fails``
     - release 1.4's RTL shows all eight defects
   * - ``make fix-unit``, ``fix-mutant-survivors``, ``fix-loop-latency``
     - pass; 5,953 LMS results in order, loop latency 10 cycles, and the 9-cycle limit fails
   * - ``make fix-core-longread``, ``fix-core-longread-fails``
     - 48,000 bits at 11 taps; release 1.4 fails
   * - ``make fix-equivalence``, ``fix-equivalence-fails``
     - final netlist equal to the patched RTL; the crossed chains fail
   * - ``make fix-netlist-checks``
     - scan shift on the traced chains, reset and BIST pass on the final netlist, and their bad inputs fail
   * - ``make fix-layout-checks``
     - clock insertion, trunk width (200 trunk wires, 4 stubs), seal ring, views and their bad inputs pass
   * - EM, typical / worst corner at 1.25 times
     - 73.5% / 81.7% of the derated limit on VDD (a Metal1 cell pin)
   * - Static drop at 1.25 times, typical / worst corner
     - 0.61% / 0.61%
   * - Idle standard-cell power
     - 6.9% of the read's
   * - ``make fix-crossings``, ``fix-crossings-fails``
     - pass in every run; the stray edge and the fast read fail

What was not checked
====================

- Release 1.4's own checks of the pad ring (the ring noise model, the I/O
  supply check, the SDF bench of the forwarded outputs and the GDS
  comparison) were not run on release 1.5. Its pads, chains and launch
  times are release 1.4's within the timing table above.
- The kit's extra DRC rules were not run on release 1.5.
- The new registers' own inputs (76 registers) are still built by value
  matching; the equivalence check covers them.
- I1, the window after a datapath soft reset that ends a drain, is reached by
  no bench case.
