======================================================
r37: weaker output drivers and spread launches (draft)
======================================================

Run r36 found one change that met 0.33 V of ground bounce at 5 nH: the 19
forwarded pads at 16 mA, ``dec_clk`` delayed by about 1.9 ns at the fast
corner and the data launches spread over 1.9 ns, both through delay cells.
This run builds that change on release 1.3's final database as release 1.4's
candidate layout, times it with extracted wires and runs the ring model on
it. Its slack estimate of +1.05 / +0.88 ns left on-chip variation out, and
with the 5% derates the chains cost more: the spread that keeps 0.8 ns of
setup and hold is 1.85 ns as planned, 1.63 to 1.74 ns as extracted, and the
together case bounces 0.374 V.

The change
==========

``make pads-eco`` takes release 1.3's routed database and runs these steps,
each a script of the router's commands with its own output:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it does
     - Time
   * - ``pads-plan``
     - pads/plan.tcl
     - times candidate chains at each pad's c2p pin at the fast corner on
       placement estimates, and writes the cells of each chain
     - 2 s
   * - ``pads-change``
     - pads/change.tcl
     - takes the fillers out, swaps the 19 pads to ``sg13g2_IOPadOut16mA``
       in place, inserts the chains, legalizes them around the locked start
       and routes the changed nets incrementally
     - 4 s
   * - ``pads-finish``
     - pads/finish.tcl
     - puts back the fillers that no chain covers and writes the DEF,
       netlist and database, then the OpenROAD database
     - 6 s
   * - ``pads-timing``
     - pads/extract.tcl, pads/timing.tcl
     - extracts the wires once, scales them to each corner as the sign-off
       does and times func, bist, shift and capture at the slow and fast
       corners, one OpenSTA session each, then holds every forwarded output
       to 0.8 ns (scripts/output_slack.py)
     - 1 min 55 s
   * - ``pads-arrivals``
     - scripts/pad_arrivals.py
     - the c2p and port arrival of every output pad at both corners
     - 2 s
   * - ``pads-equivalence``
     - tools/equivalence.mk
     - proves the final netlist, scan off, equal to the patched RTL
     - 50 s
   * - ``pads-gds``
     - flow/gds.py, flow/metal_fill.py
     - GDS with release 1.3's metal fill kept outside the changed tiles
     - 15 min
   * - ``pads-ring``, ``pads-ring-whatif``
     - scripts/ring_noise.py
     - the ring model's nine judged spread cases, and five what-ifs
     - 16 min with 3 jobs, 9 min with 4

The RTL side is ``pads/70_output_drivers.patch`` over release 1.3's patched
copy (``make pads-src``), and ``pads/design.json`` points at the copy. The
delay cells exist only in the layout, as the repair buffers do. ``make
pads-equivalence`` proves the final netlist, scan off, equal to the patched
RTL, with the pads compared at their pins: the checker ended with exit 0 and
an equivalent verdict after 17 s. Its bad input (``make
pads-equivalence-fails``) gives ``dec_data[0]``'s pad the chain of
``dec_data[1]`` and the other way round, and ends with exit 1 and a
difference after 48 s.

Each chain starts on the net that drove the pad and ends on the pad's c2p
pin, so ``dec_clk``'s chain leaves the divider's own feedback and scan path
as they were. The chains sit at the core edge beside their pads, at most
18.4 um from it. The data pads are ranked in ring order from ``dec_clk``'s
neighbour, every second pad taking the next late slot and the pads between
the early ones, so neighbours launch about 0.9 ns apart. ``status``, last in
ring order, takes a middle slot.

.. list-table:: Chains, in ring order from dec_clk (c2p arrivals at the fast corner, func)
   :header-rows: 1

   * - Pad
     - Slot
     - Cells (sd3 / sd1 / buf_1)
     - Planned delay
     - c2p max, 1.3 / 1.4
     - c2p min, 1.3 / 1.4
   * - dec_clk
     - clock
     - 9 (7 / 2 / 0)
     - 2.051 ns
     - 1.287 / 3.336 ns
     - 1.153 / 3.007 ns
   * - dec_data[0]
     - 9
     - 8 (2 / 4 / 2)
     - 1.064 ns
     - 1.238 / 2.300 ns
     - 1.121 / 2.113 ns
   * - dec_data[1]
     - 0
     - 1 (0 / 0 / 1)
     - 0.126 ns
     - 1.237 / 1.375 ns
     - 1.120 / 1.230 ns
   * - dec_data[2]
     - 10
     - 6 (4 / 0 / 2)
     - 1.211 ns
     - 1.224 / 2.452 ns
     - 1.108 / 2.224 ns
   * - dec_data[3]
     - 1
     - 2 (0 / 1 / 1)
     - 0.217 ns
     - 1.226 / 1.450 ns
     - 1.110 / 1.306 ns
   * - dec_data[4]
     - 11
     - 8 (4 / 0 / 4)
     - 1.291 ns
     - 1.225 / 2.542 ns
     - 1.109 / 2.304 ns
   * - dec_data[5]
     - 2
     - 1 (1 / 0 / 0)
     - 0.359 ns
     - 1.226 / 1.586 ns
     - 1.110 / 1.433 ns
   * - dec_data[6]
     - 12
     - 5 (5 / 0 / 0)
     - 1.408 ns
     - 1.229 / 2.629 ns
     - 1.113 / 2.397 ns
   * - dec_data[7]
     - 3
     - 3 (1 / 0 / 2)
     - 0.424 ns
     - 1.229 / 1.662 ns
     - 1.113 / 1.494 ns
   * - dec_valid
     - 13
     - 10 (4 / 3 / 3)
     - 1.535 ns
     - 1.221 / 2.752 ns
     - 1.106 / 2.523 ns
   * - vga_gain[7]
     - 4
     - 4 (0 / 4 / 0)
     - 0.464 ns
     - 1.241 / 1.676 ns
     - 1.124 / 1.540 ns
   * - vga_gain[6]
     - 14
     - 9 (5 / 0 / 4)
     - 1.553 ns
     - 1.239 / 2.807 ns
     - 1.122 / 2.551 ns
   * - vga_gain[5]
     - 5
     - 5 (1 / 1 / 3)
     - 0.541 ns
     - 1.257 / 1.812 ns
     - 1.143 / 1.645 ns
   * - vga_gain[4]
     - 15
     - 10 (5 / 1 / 4)
     - 1.630 ns
     - 1.251 / 2.875 ns
     - 1.137 / 2.627 ns
   * - vga_gain[3]
     - 6
     - 3 (2 / 1 / 0)
     - 0.681 ns
     - 1.251 / 1.934 ns
     - 1.137 / 1.761 ns
   * - vga_gain[2]
     - 16
     - 9 (5 / 4 / 0)
     - 1.753 ns
     - 1.247 / 2.968 ns
     - 1.133 / 2.740 ns
   * - vga_gain[1]
     - 7
     - 6 (2 / 1 / 3)
     - 0.809 ns
     - 1.221 / 2.032 ns
     - 1.105 / 1.844 ns
   * - vga_gain[0]
     - 17
     - 10 (6 / 2 / 2)
     - 1.911 ns
     - 1.228 / 3.115 ns
     - 1.110 / 2.855 ns
   * - status
     - 8
     - 7 (3 / 0 / 4)
     - 1.027 ns
     - 1.186 / 2.222 ns
     - 1.077 / 2.013 ns

116 cells in all: 57 ``sg13g2_dlygate4sd3_1``, 24 ``sg13g2_dlygate4sd1_1``
and 35 ``sg13g2_buf_1``. At the fast corner the plan measured 0.286, 0.115
and 0.062 ns a cell. A probe by hand on the same estimates found them 2.36,
2.39 and 2.33 times slower at the slow corner. ``dec_data[1]`` takes one buffer where its slot asks for
0.077 ns, because the first cell also moves the driver's load and gives
0.126 ns. The extracted spread is shorter than the planned one, 1.739 ns of
c2p max and 1.625 ns of c2p min against 1.85 ns, since the plan's wire
estimates are slower than the extraction.

Choosing the delays
===================

The plan takes two numbers, ``dec_clk``'s delay and the spread, both at the
fast corner, and finds the cells. Each trial below is the whole change timed
on extracted wires, by ``make pads-timing DRV_MODES=func`` with the two
numbers given on the command line. On-chip variation derates the data chains by 1.05 and
the ``dec_clk`` chain by 0.95 in a setup check, and the other way in a hold
check, so about a tenth of the chains' length at the slow corner (4.5 ns)
comes off the sum of setup and hold.

.. list-table:: Trials, forwarded slack in func at the slow corner
   :header-rows: 1

   * - Ranking
     - dec_clk delay
     - Spread
     - Cells
     - Setup
     - Hold
   * - late slot last in ring order (``status``)
     - 1.90 ns
     - 1.80 ns
     - 111
     - +0.356 ns (``status``)
     - +1.254 ns (``dec_data[0]``)
   * - same
     - 2.05 ns
     - 1.75 ns
     - 112
     - +0.861 ns (``status``)
     - +0.908 ns (``dec_data[0]``)
   * - late slots from dec_clk's neighbour
     - 2.05 ns
     - 1.75 ns
     - 101
     - +1.067 ns (``vga_gain[0]``)
     - +0.906 ns (``dec_data[1]``)
   * - same, kept
     - 2.05 ns
     - 1.85 ns
     - 116
     - +0.845 ns (``vga_gain[0]``)
     - +0.918 ns (``dec_data[1]``)
   * - same
     - 2.08 ns
     - 1.85 ns
     - 118
     - +0.929 ns (``vga_gain[0]``)
     - +0.826 ns (``dec_data[1]``)
   * - same, what-if
     - 2.15 ns
     - 2.05 ns
     - 129
     - +0.577 ns (``vga_gain[0]``)
     - +0.701 ns (``dec_data[1]``)

``status`` launches latest of all at the slow corner for a given delay at the
fast one, so with the last slot it had the least setup; in a middle slot it
has +2.756 ns. A delay of 2.07 ns gave the same cells as 2.05 ns, and 2.06
ns the same as 2.08 ns. A plan tolerance of 0.01 ns instead of 0.02 ns gave
126 cells and the same slack. The last row is the trial with the largest
spread, kept out of the candidate because it misses both margins.

Layout
======

The change's own report::

    pads: took out 74329 fillers
    pads: swapped 19 pads to sg13g2_IOPadOut16mA and added 116 delay cells
    pads: 116 cells added, 135 nets rerouted, 0 violations
    pads: put back 74159 fillers, 170 gave way to delay cells

The router's final pass found 0 violations, and its antenna check 0 net and
0 pin violations, so no antenna repair was needed. The first detailed pass
left 32 violations, which the second cleared. No new narrowed trunk piece was found, and release
1.3's own checks of clock insertion (2.388 ns at the slow corner, port
registers within 0.040 ns of the divider at either corner), trunk width and signal layers pass
on the changed layout. The GDS refills 52, 56, 61, 34 and 19 tiles on Metal1
to Metal5 and keeps release 1.3's fill elsewhere.

The kit's DRC with the extra rules (``make extra-drc`` on this build folder,
83 min) finds what it found on release 1.3, 703 errors on four rules, at
the same places:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.3
     - Candidate
   * - M2.c1
     - 12
     - 12
   * - Pad.d1R
     - 111
     - 111
   * - Pad.dR
     - 4
     - 4
   * - Pad.kR
     - 576
     - 576

Of the categories that its summary does not count, ``Pad.fR_M2`` marks 498
places against 555, all of the 114 new and 171 gone ones inside the 19
swapped pads, whose own layout differs, and ``metal1_pin_Offgrid`` 1,084 against 1,312, none of them new.

Timing
======

Release 1.3 was timed by the same targets (``make pads-before``). Its
forwarded slack agrees with the sign-off's within 0.01 ns (+1.072 / +5.201 ns
against +1.073 / +5.210 ns); its design worst setup reads +0.255 ns in func
against the sign-off's +0.356 ns, from a different extraction. bist gives the
forwarded outputs the same slack as func.

.. list-table:: Forwarded outputs in func and bist, release 1.3 / candidate
   :header-rows: 1

   * - Port
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - dec_data[0]
     - +1.142 / +2.678
     - +5.378 / +3.076
     - +1.199 / +1.900
     - +5.754 / +4.778
   * - dec_data[1]
     - +1.149 / +4.901
     - +5.373 / **+0.918**
     - +1.201 / +2.825
     - +5.752 / +3.895
   * - dec_data[2]
     - +1.183 / +2.394
     - +5.341 / +3.304
     - +1.213 / +1.748
     - +5.741 / +4.889
   * - dec_data[3]
     - +1.178 / +4.728
     - +5.345 / +1.101
     - +1.211 / +2.751
     - +5.742 / +3.971
   * - dec_data[4]
     - +1.182 / +2.174
     - +5.342 / +3.500
     - +1.212 / +1.659
     - +5.741 / +4.969
   * - dec_data[5]
     - +1.165 / +4.407
     - +5.358 / +1.404
     - +1.211 / +2.614
     - +5.742 / +4.099
   * - dec_data[6]
     - +1.156 / +1.979
     - +5.366 / +3.717
     - +1.208 / +1.569
     - +5.745 / +5.064
   * - dec_data[7]
     - +1.161 / +4.234
     - +5.361 / +1.558
     - +1.208 / +2.540
     - +5.745 / +4.159
   * - dec_valid
     - +1.180 / +1.643
     - +5.343 / +4.052
     - +1.214 / +1.449
     - +5.739 / +5.188
   * - vga_gain[0]
     - +1.142 / **+0.845**
     - +5.272 / +4.739
     - +1.183 / +1.069
     - +5.725 / +5.500
   * - vga_gain[1]
     - +1.167 / +3.379
     - +5.249 / +2.301
     - +1.190 / +2.152
     - +5.720 / +4.489
   * - vga_gain[2]
     - +1.096 / +1.166
     - +5.325 / +4.476
     - +1.162 / +1.216
     - +5.749 / +5.385
   * - vga_gain[3]
     - +1.082 / +3.601
     - +5.340 / +2.114
     - +1.158 / +2.250
     - +5.754 / +4.406
   * - vga_gain[4]
     - +1.094 / +1.411
     - +5.330 / +4.182
     - +1.159 / +1.308
     - +5.752 / +5.273
   * - vga_gain[5]
     - +1.072 / +3.869
     - +5.350 / +1.839
     - +1.153 / +2.372
     - +5.759 / +4.290
   * - vga_gain[6]
     - +1.141 / +1.571
     - +5.288 / +3.996
     - +1.178 / +1.377
     - +5.736 / +5.196
   * - vga_gain[7]
     - +1.138 / +4.170
     - +5.291 / +1.586
     - +1.175 / +2.504
     - +5.738 / +4.186
   * - status
     - +1.090 / +2.756
     - +5.201 / +2.729
     - +1.200 / +1.926
     - +5.652 / +4.623

.. list-table:: Worst slack of the whole design, release 1.3 / candidate
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.255 / +0.255
     - +0.377 / +0.377
     - +1.153 / +1.069
     - +0.125 / +0.125
   * - bist
     - +0.095 / +0.095
     - +0.377 / +0.377
     - +1.153 / +1.069
     - +0.125 / +0.125
   * - shift, capture
     - +20.280 / +17.424
     - +0.377 / +0.377
     - +25.858 / +24.494
     - +0.125 / +0.125

Every path outside the forwarded outputs keeps its slack; at the fast corner
``vga_gain[0]`` is now the worst setup path of func and bist.

No core pin exceeds its slew or capacitance limit in func at either corner
(``report_check_types`` in OpenSTA, by hand). The pads' own outputs do, as
in release 1.3: into 10 pF the 16 mA cell's edge is 3.96 ns at the slow
corner and 1.83 ns at the fast one (2.56 and 1.24 ns at 30 mA), and 10 pF
exceeds the 16 mA cell's ``max_capacitance`` of 2.10 pF at the slow corner
(2.63 pF at 30 mA) while lying inside its delay tables, which reach 15 pF
(30 pF at 30 mA). Release 1.3's sign-off left the pad pins out of its slew
check and held them to 30 pF in its capacitance check; whether it holds the
16 mA cell to 15 pF is for the sign-off run to show.

Ring model
==========

``make pads-ring`` runs the nine judged spread cases of
``tests/io_ring/cases.toml`` on the candidate, at 5 nH, with the fast
corner's arrivals from ``make pads-arrivals``. It fails with 5 receiver
faults, all in the gain cases::

    together_fall_spread: together_fall with the launch times of the timing report
      19 drivers fall, spread, 5.0 nH: IOVSS bounce 0.374 V, IOVDD droop 0.076 V, core VSS shift 0.018 V, core VDD shift 0.017 V
    ring-noise: FAIL: 5 receiver faults, see build/holmium_rdc_pads/io_ring/noise/ring_noise.rpt
    ring-noise:   gain_fall_spread: (b) switching vga_gain[0] at 1.034 V inside the band in 5.10 to 12.10 ns

.. list-table:: Judged cases at 5 nH (margins in V from the band)
   :header-rows: 1

   * - Case
     - Drivers
     - IOVSS bounce
     - IOVDD droop
     - Core VSS shift
     - (a)
     - (b)
     - ``spi_miso``
     - (c)
   * - decision falls
     - 10
     - 0.198 V
     - 0.076 V
     - 0.010 V
     - +0.739
     - +0.741
     - +0.631
     - +0.204
   * - decision rises
     - 10
     - 0.141 V
     - 0.172 V
     - 0.039 V
     - +0.800
     - +1.568
     - +1.460
     - +0.172
   * - gain code falls
     - 8
     - 0.189 V
     - 0.077 V
     - 0.010 V
     - +1.600
     - **-0.234**
     - +0.639
     - +0.205
   * - gain code rises
     - 8
     - 0.017 V
     - 0.169 V
     - 0.016 V
     - +1.596
     - **-0.500**
     - +1.465
     - +0.203
   * - together fall
     - 19
     - **0.374 V**
     - 0.076 V
     - 0.018 V
     - +0.694
     - +0.695
     - +0.477
     - +0.197
   * - together rise
     - 19
     - 0.102 V
     - 0.296 V
     - 0.023 V
     - +0.800
     - +1.545
     - +1.350
     - +0.186
   * - together with ``spi_miso``, fall
     - 20
     - 0.319 V
     - 0.076 V
     - 0.020 V
     - +0.697
     - +0.697
     - switching
     - +0.197
   * - scan shift, fall
     - 23
     - **0.662 V**
     - 0.176 V
     - 0.071 V
     - +0.690
     - +0.691
     - +0.294
     - +0.142
   * - scan shift, rise
     - 23
     - 0.100 V
     - **0.416 V**
     - 0.030 V
     - +0.800
     - +1.540
     - +1.254
     - +0.188

Against release 1.3 (run r36, 1.142 V and 0.520 V together, 1.421 V and
0.865 V in shift), the together case's bounce falls by two thirds and the
shift case's by half, and every victim of run r36 passes: quiet ``spi_miso`` keeps +0.477 V and the input pads' switching point
+0.197 V in function, and +0.294 V and +0.142 V in shift.

The gain faults come from the model, not the layout. In a spread case the
model takes the launch offsets from the ports that switch, and where
``dec_clk`` does not switch it rises one core period after the start as if
it had no chain, 1.47 ns (fall) and 1.33 ns (rise) earlier than its own c2p
arrival puts it. ``make pads-ring-whatif`` runs the two gain cases again with
``dec_clk_delay_ns`` set to that offset: they pass with +0.745 V and +1.476 V
in the window. It also puts the together case behind less inductance:

.. list-table:: What-ifs, not judged
   :header-rows: 1

   * - Case
     - IOVSS bounce
     - IOVDD droop
     - (b)
   * - gain code falls, dec_clk at its own arrival
     - 0.189 V
     - 0.076 V
     - +0.745
   * - gain code rises, dec_clk at its own arrival
     - 0.017 V
     - 0.169 V
     - +1.476
   * - together fall, the same falling launches evenly in ring order
     - 0.353 V
     - 0.076 V
     - +0.694
   * - together fall, 4.5 nH
     - 0.343 V
     - 0.068 V
     - +0.716
   * - together fall, 4 nH
     - 0.311 V
     - 0.059 V
     - +0.736

The bounce limit is met at 4 nH and missed at 4.5 nH. Spread evenly in ring
order, as run r36 planned it, the candidate's falling launches give 0.353 V,
so the interleaving and the uneven steps of the timed chains cost 0.021 V,
and the rest of the gap to run r36's 0.312 V is the shorter spread: run r36
assumed 1.9 ns of falling launches, and the 0.8 ns margins leave 1.625 ns.

The widest trial (2.15 ns and 2.05 ns, 129 cells, setup +0.577 ns and hold
+0.701 ns at the slow corner) was run by hand to see what the margins buy:
its arrival table and the two together cases gave 0.347 V of bounce and
0.276 V of droop at 5 nH, every receiver criterion passing. Even at those
margins the limit is missed at 5 nH. In scan shift the four
``scan_out`` pads keep their 30 mA drivers and aligned launches, and the
shift cases miss the limit by 0.33 V of bounce and 0.09 V of droop.

Not done
========

- No sign-off run, so none of the sign-off's checks (DRC, LVS, antenna,
  density, EM, IR, power, the frozen-cell count) has seen the candidate, and
  no worst-corner power run was made.
- No bench run of the patched RTL and no bench assertion of the spread.
- No hand-off views for release 1.4.
- The gain cases' fault was a fault of the model. ``scripts/ring_noise.py``
  now places ``dec_clk`` at its own arrival in every spread case, and the
  nine judged cases were run again on the candidate with the model of run
  r36's final figures (inputs held at 0.4 V, both swings, receivers'
  outputs). Every receiver criterion passes, the gain cases by +0.745 V and
  +1.476 V in the window; the together case's IOVSS swings +0.374 /
  -0.387 V and shift's +0.665 / -0.420 V, with a 0.416 V IOVDD dip in shift.
  ``make pads-ring`` was not run again by make, so its stamps still hold the
  first runs.
- The 0.33 V limit at 5 nH is missed in the together case (0.374 V) and in
  scan shift (0.662 V bounce, 0.416 V droop).
