=======================================================================
r40: release 1.6, the capture settles before a read, both power corners
=======================================================================

Release 1.6 mends one defect of release 1.5 in one functional change of
release 1.5's routed database. Both sign-off configurations end ``SIGNOFF
OPEN`` with only routing's ``tool:`` row open, the new bench case fails on
release 1.5's RTL, and the changed layout's netlist is proved equal to the
patched RTL.

The layout is the one that commit 9a67944 builds. The worst-case run was made
at commit 40742cb with the pending rows and records that 4f49fb0 commits,
and the typical run that the README quotes at commit 4f49fb0. The documents'
figure tables come from that typical run.

Defect and bench case
=====================

A read that started a few cycles after a datapath soft reset had ended the
drain popped the earlier read's last ADC words. In READ the FIFO keeps one
word back, so one word of the first read was still in it, and more could be
on their way through the adc-side synchronizer, the input register and the
write pointer's crossing. Nothing marked them as the earlier read's. The
sequencer (patch 10) now counts the cycles in which ``capture_enable`` is low
and ``capture_busy`` is 0, leaves IDLE for READ only after 15 of them, and
holds the capture's gate open until then. The specification's Host section
derives the 11 cycles that the last word needs after ``capture_enable`` falls
and the 25-cycle bound on the later start.

The drain test's new reads (patch 60) hold words of +96 and -96 above the AGC
target, end with a datapath soft reset and the read gate lowered after it,
and raise the gate again after 3, 4, 5 and 6 to 9 cycles over words of +20
and -20. ``make settle-bench-release-fails`` runs release 1.6's bench on
release 1.5's RTL::

    settle bench: FAIL: the copy fails or does not run test=drain
    settle bench: the defect shows: 368407000 ERROR vga_gain fell from 100 to 98 in the read after a gate gap of 4 cycles (soft reset 187 cycles into the read before, gate fell 13 after it)
    settle bench: release 1.5's RTL failed as expected

On release 1.5 every gap of 3 to 5 cycles failed at seeds 1 to 8, and gaps of
6 and 7 at some seeds. In a sweep of 400 reads outside the bench (gaps of 3 to
12 cycles, every adc_clk phase), release 1.6 started a read at most 23 cycles
after the synchronized gate where release 1.5 took one, and a read on a
settled capture in one cycle as before. The host's unit bench checks the wait
cycle by cycle and fails on a sequencer without it::

    settle: the host's unit bench must fail on a sequencer without the wait
    %Error: host_tb.sv:198: Assertion failed in host_tb.fail: host_tb: read started while the capture was busy

Change
======

The netlist comparison found four new registers and copied the cones of 20
registers: 13 of the sequencer and seven equalizer product bits whose logic
differed from the layout's on the comparison's random values. The first
change connected the first counter bit's output to ``_00092_``, synthesis's
name for it, which in release 1.5's layout is ``unit_clock_enable[0]``'s
output. Equivalence rejected the netlist (``_00092_ has two sources``), and
hold read -0.121 ns at the slow corner before the repair. The comparison now
names such an output afresh (``--fresh-register-nets``, release 1.6 only;
rerun with it absent, releases 1.2's and 1.5's comparisons write their change
lists byte for byte), and the change stage stops on a net name that the
layout has (``settle: the layout has a net _00092_ already`` on the first
list). Design review I9 records it.

::

    cells_added 134
    cells_removed 63
    clock_buffers 1
    nets_rerouted 263
    drc_violations 0
    settle: 4 new registers clocked from settle_clkbuf_0__00484_ on clknet_3_1__f__00484_, 201.411 um from its driver
    repair_cells_added 7
    repair_cells_resized 1
    nets_rerouted 12
    drc_violations 0

Timing
======

``make settle-timing`` times every mode at both corners on extracted wires,
with release 1.5 timed the same way beside it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (release 1.5)
     - Hold (release 1.5)
   * - func, slow
     - +0.250 ns (+0.250)
     - +0.377 ns (+0.377)
   * - func, fast
     - +1.159 ns (+1.159)
     - +0.118 ns (+0.118)
   * - bist, slow, select in two cycles
     - +0.059 ns (+0.064)
     - +0.377 ns (+0.377)
   * - shift, slow
     - +15.457 ns (+15.457)
     - +0.377 ns (+0.377)
   * - board windows, slow
     - +1.014 ns, ``vga_gain[0]`` (+1.014)
     - +0.892 ns, ``dec_data[1]`` (+0.892)

The BIST select reaches 374 endpoints, with +6.56 ns of setup in its two
cycles and +0.83 ns of hold at the slow corner (``make settle-bist-select``).

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power
     - Drop
   * - signoff/holmium_rdc_settle.toml
     - ``SIGNOFF OPEN holmium_rdc-settle (not signed off): 31 passed; open: routing``
     - 76.96 mW (release 1.5: 76.90 mW)
     - 0.499%
   * - signoff/holmium_rdc_settle_worst.toml
     - ``SIGNOFF OPEN holmium_rdc-settle-worst (not signed off): 30 passed; open: routing``
     - 93.67 mW (release 1.5: 93.60 mW)
     - 0.505%

The typical run's record check passes against the figures that the first
typical run wrote. That first run, with ``--record``, found the other 30 checks passing
and routing's ``top_layer`` failing, and ended ``SIGNOFF FAIL`` because the
pending rows were added while it ran. The row was tried again there: the
check still counts the 53 port shapes on the bond pads, and ``make
settle-signal-layers`` finds every routed signal net on Metal1 to Metal5.
Bench, coverage (98.77% lines, 98.03% branches), gate simulation,
equivalence, rtl, DRC, LVS, antennas, slack (+0.127 ns setup on
``bist_write`` into a survivor memory's write data at the slow corner, +0.117
ns hold), electrical, the frozen check (141 cells added, 63 removed, none
resized or moved) and the rebuilt views pass. Mutants pass at 26 of 30 and 19
of 20, with release 1.5's survivors.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make settle-bench-release-fails``
     - release 1.5's RTL fails the new reads
   * - ``make settle-unit``, ``settle-unit-release-fails``
     - pass; the host bench fails on a sequencer without the wait
   * - ``make settle-mutant-survivors``, ``fix-mutant-survivors-fails``, ``settle-loop-latency``
     - pass; the comment-only patch is reported as a survivor, and the 9-cycle limit fails
   * - ``make settle-core-longread``
     - 48,000 bits at 11 taps
   * - ``make settle-equivalence``, ``settle-equivalence-fails``
     - final netlist equal to the patched RTL; the crossed chains fail
   * - ``make settle-netlist-checks``
     - scan shift on the traced chains, reset and BIST pass on the final netlist, and their bad inputs fail
   * - ``make settle-layout-checks``
     - clock insertion, trunk width, seal ring, views and their bad inputs pass
   * - EM, typical / worst corner at 1.25 times
     - 73.7% / 81.8% of the derated limit on VDD (a Metal1 cell pin)
   * - Static drop at 1.25 times, typical / worst corner
     - 0.62% / 0.63%
   * - Idle standard-cell power
     - 7.0% of the read's
   * - ``make settle-crossings``, ``settle-crossings-fails``
     - pass in every run; the stray edge and the fast read fail

From an empty build folder
==========================

In a fresh clone at commit 16e9829, ``make settle-eco`` rebuilt releases 1.1
to 1.6 in 36 minutes. Every final DEF, release 1.6's final netlist and its
change list are equal byte for byte to those of this run, and ``strmcmp``
finds release 1.6's GDS equal. ``make signoff`` then ran in 76 minutes::

    SIGNOFF OPEN holmium_rdc-settle (not signed off): 30 passed; open: routing; not applicable: lock, levels, faults
    settle: every own check passed
    SIGNOFF OPEN holmium_rdc-settle-worst (not signed off): 30 passed; open: routing; not applicable: lock, levels, faults
    signoff: release 1.6: sign-off command exit 0, own checks exit 0
    signoff: release 1.6 at the worst-case current corner: sign-off command exit 0, own checks exit 0

The lock check has nothing to compare outside the workspace, and the record
check compared both runs' figures with runs/signoff.csv.

What was not checked
====================

- Release 1.4's own checks of the pad ring (the ring noise model, the I/O
  supply check, the SDF bench of the forwarded outputs and the GDS
  comparison) were not run on release 1.6. Its pads, chains and board windows
  are release 1.5's within the timing table above.
- The kit's extra DRC rules were not run on release 1.6.
- The 25-cycle bound on the later read start is derived, not measured: the
  bench prints the start at the pads, and the sweep that saw 23 cycles after
  the synchronized gate was a probe outside the bench.
- The new registers' own inputs are still built by value matching, and the
  seven product bits' new cones come from a comparison on random values;
  equivalence covers both.
