===============================================
r18: release 1.0 from an empty build folder
===============================================

Commit 5a629aa, whose design, constraints, flow and views equal those of r17
(2a2eb8e); it adds only a second bad input to the start-state check. The build
folder was empty.

``make signoff``
================

``make signoff`` took 36 minutes on this machine: synthesis to the routed and
filled GDS, the hand-off views, the whole sign-off run, then every own check
and its bad-input twin. The layout equals that of r15 and r17 (the DEF's
SHA-256 begins 97829e371c7a9e57). The flow printed setup +0.833 ns and hold
+0.338 ns at the slow corner and +1.302 / +0.133 ns at the fast corner after
the engineering change, 1 global-route overflow marker and 0 router DRC
violations. The sign-off run ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing;
    not applicable: frozen, levels, faults

The open item is the routing check's ``top_layer``, on its ``tool:`` row in
signoff/pending. Before this run the item was tried again with version 1.6d
of the sign-off command (``--only routing``): it still counts the 53 port
shapes on the bond pads, on TopMetal2, as nets above Metal5, and no routed
signal wire lies above Metal5. ``make check-signal-layers`` stands in and
passed.

Every own check passed. Every bad-input twin failed as it must, but one:
``make check-start-states-fails`` (the LMS guard on a read's first pair
removed) read all eight starts cleanly, as in r17, and stays a listed miss.
The new twin ``make check-start-states-integrator-fails`` (the loop filter's
integrator without reset or restart) slipped all eight starts, so the
start-state check is again seen to fail. ``make`` therefore ended::

    signoff: sign-off command exit 0, own checks exit 2
    make: *** [Makefile:86: signoff] Error 1

Lines of the own checks, from the run's log:

.. code-block:: text

    check_clock_insertion: insertion 1.874 to 1.983 ns (latest at u_core.u_host.u_registers.staging[12]$_DFFE_PN0P_/CLK), memories up to 1.946 ns
    check_clock_insertion: divider at 1.883 ns, 18 port registers, largest gap +0.057 ns at u_core.u_detector.u_forward.vga_gain[3]$_DFFE_PN0P_/CLK
    em: PASS: every supply wire and via within 0.5 of the LEF limit at 1.25 times the current
    ir: VDD         0.4983   0.6229     2.00
    ir: VSS         0.4808   0.6010     2.00
    power: PASS: idle standard-cell power is 7.3% of the read's, within 15%
    check_views: slow passed
    check_views: typ passed
    check_views: fast passed
    start states: 200 starts in 158 s: 200 clean, 0 slipped, 0 with bit errors but no slip, 0 failed otherwise, 0 not run or unread
    check_seal_clearance: ok    pad opening 7.735 um from the seal ring, at least 7.5 um
    read phases: 360 runs in 166 s

The release run
===============

Then, on the same build folder, ``signoff run signoff/holmium_rdc.toml
--release`` ran once (12 minutes) and ended::

    FAIL  routing      5 of 6 items passed, 322 s
            fail top_layer: 53 nets above Metal5: adc_clk on TopMetal2 at 77.000 1096.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 731 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL holmium_rdc (not signed off): 30 passed; failed: routing;
    not applicable: frozen, levels, faults

A release run takes no pending row, so the tool row fails it. Every other
check passed with the same figures as the whole run.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (2a2eb8e)
     - r18 (5a629aa)
   * - Setup, worst mode and corner
     - +0.485 ns (bist, slow)
     - +0.485 ns (bist, slow), +0.777 ns in func
   * - Hold, worst
     - +0.091 ns
     - +0.091 ns (fast)
   * - Power, sustained read, typical
     - 82.74 mW
     - 82.74 mW (clock 11.91, memories 3.57, pads 29.52)
   * - Idle standard-cell power
     - 7.3%
     - 7.3% (3.62 of 49.65 mW)
   * - IR drop at 1.25 times
     - 0.62% VDD, 0.60% VSS
     - 0.62% VDD, 0.60% VSS
   * - Clock insertion, slow
     - 1.87 to 1.98 ns
     - 1.874 to 1.983 ns
   * - Mutants
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control
   * - Coverage
     - 97.1% lines, 96.3% branches
     - 97.1% lines, 96.3% branches
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Placed components, utilization
     - 38,107, 58.4%
     - 38,107, 58.4%

The documents' figure tables and the IR map were regenerated from this run's
sign-off folder with ``make doc-figures DOC_RUN=r18 DOC_COMMIT=5a629aa``, the
README's layout picture with ``make picture``, and ``make view-sdc-slack``
read the func SDC view in OpenSTA (0.741 ns setup, 0.346 ns hold, against
0.739 ns and 0.346 ns in the router's session).

Extra DRC rules
===============

``make extra-drc`` ran the kit's DRC with its extra and recommended rules on
this run's GDS after the release run (density left to the sign-off; 75
minutes, four processes). It printed::

    Number of DRC errors for maximum rule set: 703
    Violated rules are : {'Pad.fR_M3', 'M2.c1', 'Pad.dR', 'Pad.fR_TM2', 'Pad.kR',
    'Pad.fR_TM1', 'Pad.d1R', 'metal1_pin_Offgrid', 'Pad.fR_M5', 'Pad.fR_M2', 'Pad.fR_M4'}

Unlike r17, this run kept the front-end and back-end tables, which report the
Pad.fR exit-length markers that the sign-off's own DRC also notes and does not
count. Every marker is inside a kit cell or from a recommended rule, and none
is fixed. The markers were read from the report database by rule and place:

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

r17 put all 1,312 off-grid pin markers in the I/O cells. Read by place, 1,024 of
them lie in the two single-port memories, whose kit GDS holds 385 Metal1 pin
shapes off the 5 nm grid, and 288 in the output pads, whose kit cell holds
three.
