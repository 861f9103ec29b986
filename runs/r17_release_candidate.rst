===================================================
r17: release candidate from an empty build folder
===================================================

``make signoff`` ran from an empty build folder at commit 2a2eb8e. The layout
equals that of r15 (same DEF). The sign-off run ended::

    SIGNOFF FAIL holmium_rdc (not signed off): 29 passed; failed: record;
    open: routing; not applicable: frozen, levels, faults

``record`` failed on one figure that the testbench now prints and that
runs/signoff.csv did not hold yet, ``bench_full_capacity_bits_per_cycle``
(2.0, the capacity run's read at step 1.0). It was then written with
``signoff run signoff/holmium_rdc.toml --only bench,record --record``. The
open item is the routing check's ``top_layer`` (signoff/pending). Mutants were
28 of 30 and 20 of 20 in control, coverage 97.1% of lines and 96.3% of
branches, setup +0.485 ns (bist, slow) and hold +0.091 ns.

The own checks passed but for one bad input. ``make check-start-states-fails``
removes the LMS guard on a read's first pair from a scratch copy of the RTL,
and with the zone presets of r12 the eight starts read cleanly, so the
start-state check did not fail as it must. It stays as a listed miss. The read
start sweep passed all 360 runs, and its bad input failed at 40 of 120 delays.

The release run (``--release``) was not run.

The kit's extra DRC rules ran once, outside CI, on the GDS of the r15 build,
whose DEF is the same (run_drc.py with the front-end and back-end tables and
density off, 89 minutes on one core). Markers by rule and cell:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cell
     - Markers
     - Reason
   * - M2.c1
     - SRAM row decoders (kit)
     - 12
     - inside the kit's memory, not changed
   * - Pad.kR
     - bond pad (kit)
     - 576
     - recommended, TopVia2 under the opening of the kit's bond pad
   * - metal1_pin_Offgrid
     - I/O clamp cells (kit)
     - 1,312
     - the kit's own pin shapes lie off the 5 nm grid
   * - Pad.dR
     - bond pad
     - 4
     - recommended 25 um to the seal ring for wedge bonding; the die keeps the
       7.5 um of Pad.d
   * - Pad.d1R
     - top and bond pad
     - 111
     - recommended 11.2 um from an opening to active area, where the bond
       pads abut the pad cells
