====
Runs
====

Each row is one flow run that decided something. Slack figures are at the slow
corner in func (bist gives the same worst paths) unless the record says
otherwise. Placement figures use estimated parasitics and ideal clocks, so the
forwarded-clock outputs read about 4.5 ns short there until the clock tree is
built; the clk column excludes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - WNS all (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - :doc:`r01_first_place`
     - 9dda61c
     - global placement
     - -0.02
     - -4.48
     - -72.0
     - -0.55
     - not routed
     - not routed
     - 35,333
     - 57.2%
   * - :doc:`r02_taps5_place`
     - 2ce61cd
     - global placement
     - -0.38
     - -4.48
     - -73.5
     - -0.53
     - not routed
     - not routed
     - 30,517
     - 57.2%
   * - :doc:`r03_logic_checks_placed`
     - d4d979d
     - global placement, logic sign-off checks
     - -0.38
     - -4.48
     - -73.5
     - -0.53
     - not routed
     - not routed
     - 30,322
     - 57.2%
   * - :doc:`r04_route_grid_walls`
     - 2ce61cd
     - global route, stopped
     - +0.05
     - +0.05
     - 0.0
     - +0.10
     - 13,581 markers
     - not routed
     - 30,517
     - 58%
   * - :doc:`r05_memory_channels`
     - 2ce61cd
     - detailed route
     - +0.64
     - +0.64
     - 0.0
     - +0.10
     - 43 markers
     - 0
     - 30,517
     - 58%
   * - :doc:`r06_clock_trunk`
     - e0346de
     - final DEF, trunk checked
     - +0.55
     - +0.55
     - 0.0
     - +0.14
     - 63 markers
     - 0
     - 30,322
     - 57.7%
   * - :doc:`r07_routed_gds`
     - e0346de
     - filled GDS with seal ring
     - +0.52
     - +0.52
     - 0.0
     - +0.04
     - 63 markers
     - 0
     - 30,322
     - 57.7%
   * - :doc:`r08_trunk_taper`
     - 3729640
     - final DEF, trunk checked
     - +0.76
     - +0.76
     - 0.0
     - +0.13
     - 42 markers
     - 0
     - 37,003 components
     - 58%
   * - :doc:`r09_metal_fill`
     - b569a46
     - filled GDS, kit's DRC
     - +0.76
     - +0.76
     - 0.0
     - +0.13
     - 42 markers
     - 0, density met
     - 37,003 components
     - 58%
   * - :doc:`r10_first_signoff`
     - b569a46
     - whole sign-off
     - +0.825
     - +0.825
     - 0.0
     - +0.033
     - 39 markers
     - 17 density windows
     - 37,005 components
     - 57.9%
   * - :doc:`r11_signoff_open`
     - 7c00df6
     - whole sign-off, OPEN
     - +0.891
     - +0.891
     - 0.0
     - +0.119
     - 43 markers
     - 0
     - 36,584 components
     - 57.6%
   * - :doc:`r12_zone_envelope`
     - e31face
     - model envelope sweep and bench, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r13_start_states`
     - c547907
     - RTL long read from 200 random start states, 200 clean
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r14_die_outline`
     - dccdb08
     - filled GDS, sign-off DRC and slack
     - +0.939
     - +0.939
     - 0.0
     - +0.142
     - 4 markers
     - 0, density met
     - 36,839 components
     - 57.8%
   * - :doc:`r15_rebuild_signoff`
     - a68f2a9
     - rebuilt from empty, whole sign-off with --record, SIGNOFF OPEN
     - +0.777
     - +0.485
     - 0.0
     - +0.091
     - 1 marker
     - 0, density met
     - 38,107 components
     - 58.4%
   * - :doc:`r16_read_phases`
     - 9ba9383
     - RTL workload, acquire and long reads at 120 read start delays, 360 clean
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r17_release_candidate`
     - 2a2eb8e
     - make signoff from empty, SIGNOFF FAIL on record, extra DRC rules
     - +0.777
     - +0.485
     - 0.0
     - +0.091
     - 1 marker
     - 0, density met; extra rules listed
     - 38,107 components
     - 58.4%
   * - :doc:`r18_release`
     - 5a629aa
     - release 1.0: make signoff from empty (SIGNOFF OPEN), release run (SIGNOFF FAIL on the tool row)
     - +0.777
     - +0.485
     - 0.0
     - +0.091
     - 1 marker
     - 0, density met; extra rules listed
     - 38,107 components
     - 58.4%
   * - :doc:`r19_envelope_seeds`
     - 5a629aa
     - reference model only, envelope sweep over 20 more seed sets
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r20_round_trip`
     - 6fed07b
     - reference model, gain round trip, windowed AGC and hang-up detector, envelope on 40 held-out seed sets
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r21_forwarded_latency`
     - 77a5a11
     - routed, forwarded outputs timed with estimated latencies before the tree (placement -3.51 to +0.94 ns)
     - +0.926
     - +0.926
     - 0.0
     - +0.118
     - 4 markers
     - not run
     - -
     - -
   * - :doc:`r22_release_1_1`
     - 76399ef
     - release 1.1: make signoff from empty (SIGNOFF OPEN), release run
     - +0.914
     - +0.199
     - 0.0
     - +0.136
     - 1 marker
     - 0, density met
     - 39,045 components
     - 57.9%
   * - :doc:`r23_mutant_proofs`
     - 4c45527
     - sources only, mutant check: mutants 0 and 18 undecided in 1.1, their proofs lengthened by the HANGUP move count
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r24_model_loop`
     - 1eef8ae
     - reference model with the RTL's timing loop, traces of release 1.0's RTL, regression case for release 1.2
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r25_hangup_cases`
     - 723a4af, patch 30
     - bench cases of review rows B4 and B5 on release 1.1's RTL and on release 1.2's patches
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r26_functional_eco`
     - 0d601b1
     - functional change on release 1.1's routed database, with 310 spare cells; trials and targets
     - +0.246 (flow)
     - +0.246 (flow)
     - 0.0
     - +0.134
     - -
     - 0 router violations
     - 2,370 added, 826 removed
     - -
   * - :doc:`r27_signoff_1_2`
     - 0d601b1
     - make signoff from empty: release 1.1 SIGNOFF OPEN, change SIGNOFF FAIL (equiv, record)
     - +0.914
     - +0.163
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r28_envelope_seeds_1_2`
     - 24e17ec
     - release 1.2's model on 40 held-out seed sets (0 of 20,480 failed), and 1,024 reads on its RTL (0 failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r29_release_1_2`
     - 984fd55
     - release 1.2: product cone copied, whole sign-off with record, release run
     - +0.519
     - +0.158
     - 0.0
     - +0.136
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r30_trunk_and_tool_rows`
     - 2f4b510
     - tool rows tried again; the change without the copied cone and with the trunk step, whole sign-off with record (SIGNOFF OPEN)
     - +0.356
     - +0.163
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r31_release_1_2`
     - 03a363f
     - release 1.2: make signoff from an empty build folder (both SIGNOFF OPEN on tool rows), release run at 98b807b
     - +0.356
     - +0.163
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r32_metal_bench`
     - 1bee95e, patch 60
     - release 1.3's bench cases of HANGUP's done bit and FALSE_LOCK after a move, on release 1.2's RTL and on the metal patches
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r33_metal_eco`
     - 076dc69
     - metal-only change, GDS, sign-off
     - +0.168
     - +0.168
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r34_metal_hold`
     - 2f4578d
     - metal-only change with other wires held, GDS, sign-off
     - +0.162
     - +0.162
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r35_worst_corner`
     - fe5b6a6
     - release 1.3 at the worst-case current corner, sign-off
     - +0.162
     - +0.162
     - 0.0
     - +0.126
     - -
     - 0, density met
     - 31,823
     - -
   * - :doc:`r36_ring_noise`
     - d4620dd
     - release 1.3's pad ring noise at the receivers, no layout change
     - -
     - -
     - -
     - -
     - -
     - -
     - 31,823
     - -
   * - :doc:`r37_output_drive`
     - eb485a7
     - release 1.4 candidate: 16 mA forwarded pads and delay chains on release 1.3, routed and GDS, no sign-off
     - +0.255
     - +0.255
     - 0.0
     - +0.125
     - -
     - 0 router violations
     - 31,939
     - -
   * - :doc:`r38_release_1_4`
     - b000e1f
     - release 1.4: 16 mA and 4 mA pads and delay chains on release 1.3, held-wire route, GDS, sign-off at both power corners
     - +0.169
     - +0.169
     - 0.0
     - +0.125
     - -
     - 0 router violations
     - 31,939
     - 58.8%
   * - :doc:`r39_release_1_5`
     - 6c5126c
     - release 1.5: functional change on release 1.4, eight defects mended, GDS, sign-off at both power corners
     - +0.133
     - +0.133
     - 0.0
     - +0.117
     - -
     - 0 router violations
     - 32,121
     - 59.4%
   * - :doc:`r40_release_1_6`
     - 9a67944
     - release 1.6: functional change on release 1.5, a read waits for the capture to settle, GDS, sign-off at both power corners
     - +0.127
     - +0.127
     - 0.0
     - +0.117
     - -
     - 0 router violations
     - 32,243
     - 59.5%
