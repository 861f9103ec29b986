===========================================================
r15: rebuilt layout of the 2,193 um die, recorded sign-off
===========================================================

The layout was rebuilt from an empty build folder at commit a68f2a9, which
holds three changes since r11: the AGC acquisition phase in ``rdc_agc``
(r12), the die outline derived from the kit's rules (r14), with the pad
openings moved to the 7.5 um minimum of Pad.d, and the flow fixes that the
new outline needed (trunk keep-out frames, setup repair to 1 ns and hold
repair in shift mode in the engineering change). Synthesis gave 30,618
instances (29,341 logic cells, 4,323 registers), and the core grew to
1,426.08 by 1,428.84 um at 51.9% starting utilization. The die is 2,193 um
square (4,809,249 um2, against the goal of at most 5,198,400 um2).

The whole sign-off run with ``--record``, on the layout and the hand-off
views of that build and the testbench of commit ca5baa8, ended::

    SIGNOFF OPEN holmium_rdc (not signed off): 29 passed; open: routing;
    not applicable: frozen, levels, faults, record

A second build from an empty folder at commit 929ca75 gave a byte-identical
DEF and netlists, and GDS files that differ only in the date stamps of their
records. Its ``make signoff`` ended SIGNOFF OPEN with 30 checks passed,
``record`` among them, and only the routing check's ``top_layer`` open (see
signoff/pending). Its own checks failed in one place: the read start sweep
still counted three reads in +test=acquire, which now makes four. The sweep
was corrected in commit 2a2eb8e and passed all 360 runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (7c00df6)
     - r15
   * - Die
     - 2,280 um square
     - 2,193 um square
   * - Setup, worst mode and corner
     - +0.891 ns
     - +0.485 ns (bist, slow), +0.777 ns in func
   * - Hold, worst mode and corner
     - +0.119 ns
     - +0.091 ns (fast)
   * - DRC markers, with density
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - Workload power
     - 81.38 mW
     - 82.74 mW (clock 11.91, macros 3.57, pads 29.52)
   * - Static IR drop, VDD and VSS
     - 0.472%
     - 0.498% and 0.481%
   * - Placed components
     - 36,584
     - 38,107
   * - Utilization, final
     - 57.6%
     - 58.4%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 97.3%, 96.4%
     - 97.1%, 96.3%

The worst setup path in bist runs from the BIST write strobe to the survivor
memories' write data, a fan-out of 128 that the repair left at +0.485 ns. The
two control mutants that survived this run (a bit of the acquisition word
count and the traceback's request hand-over) got tests in commit 025ad24,
which catch both.
