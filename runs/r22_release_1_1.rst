===================
r22: release 1.1
===================

Release 1.1 carries the windowed AGC, the hang-up detector and the HANGUP
register of run r20, and the pre-tree latency estimate of run r21, on the same
floorplan, die, pads, memories and clocks as release 1.0. The build folder was
empty when ``make signoff`` started at commit 53e6c57 (the RTL of the
release). That first whole run ended in SIGNOFF FAIL on ``rebuilt`` and
``record`` only, because the committed views and recorded figures were still
release 1.0's, and its own checks found the read start sweep unable to read
the acquire test's new reads. The views and the record were regenerated
(commit dd073d0), the sweep was given the acquire test's five reads, and
``make signoff`` ran twice more on the same build, the last time at commit
76399ef. Commit 4c45527 then added one more held-level case to the acquire
test, and ``signoff run signoff/holmium_rdc.toml --release`` ran once on the
same build at that commit.

Results
=======

The last ``make signoff`` (commit 76399ef) printed::

  SIGNOFF OPEN holmium_rdc (not signed off): 30 passed; open: routing; not applicable: frozen, levels, faults
  signoff: sign-off command exit 0, own checks exit 2

The release run (commit 4c45527) printed::

  SIGNOFF FAIL holmium_rdc (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

The open item is the routing check's ``top_layer`` row, which counts the 53
signal port shapes on the bond pads as nets above Metal5 (a ``tool:`` row
in signoff/pending, with ``make check-signal-layers`` standing in). The own
checks exit 2 on two bad inputs that no longer fail their checks, both listed
misses: ``make check-start-states-fails`` (the LMS guard removed, as in
release 1.0) and ``make check-read-phases-fails`` (the preset image of commit
db0ea43, which the read start sweep now reads cleanly at all 120 delays with
the 12-word round trip in the bench's ADC model). Every other own check passed
and every other bad input failed its check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.0)
     - r22 (1.1)
   * - Worst setup, slow corner
     - +0.485 ns (bist), +0.777 ns func
     - +0.199 ns (bist, BIST write data into survivor memory S3), +0.914 ns func
   * - Worst hold
     - +0.091 ns
     - +0.136 ns (fast, preset memory write enable)
   * - Forwarded outputs, slow setup at placement and behind the tree
     - -3.51 ns and +1.85 ns
     - +0.96 ns and +0.82 ns
   * - Synthesized, placed cells
     - 30,618, 38,107
     - 32,410, 39,045
   * - Utilization
     - 58.4%
     - 57.9%
   * - Core
     - 1,426 by 1,429 um
     - 1,441 by 1,444 um
   * - Clock insertion, slow
     - 1.874 to 1.983 ns
     - 1.925 to 2.072 ns
   * - Port register gap to the divider
     - 0.057 ns
     - 0.059 ns
   * - Workload power, typical
     - 82.74 mW
     - 80.35 mW (cells 49.55, clock 10.66, memories 3.57, pads 27.24)
   * - Idle standard-cell power
     - 7.3%
     - 7.2% (3.55 of 49.55 mW)
   * - Static IR drop at 1.25 times
     - 0.62% VDD, 0.60% VSS
     - 0.57% VDD, 0.57% VSS
   * - Supply EM, worst
     - Metal1 at 60% of the halved limit
     - Metal1 at 56% of the halved limit
   * - Coverage
     - 97.1% lines, 96.3% branches
     - 97.3% lines, 96.3% branches
   * - Mutants
     - 28 of 30, 20 of 20 in control
     - 27 of 30, 20 of 20 in control (release run; 19 of 20 in the
       make signoff run, before 4c45527 added the case that catches the
       hang-up detector's block count mutant)
   * - Random start states, read start delays
     - 200 of 200, 360 of 360
     - 200 of 200, 360 of 360
   * - Scan chains
     - 1,081, 1,081, 1,080, 1,080
     - 1,129 in each of four

Placement against the tree
==========================

With the latency estimate of r21, ``make place-timing`` and ``make
cts-timing`` on this build give the forwarded outputs in func:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Placement
     - Behind the tree
   * - slow, setup
     - +0.964 ns
     - +0.824 ns
   * - slow, hold
     - +4.434 ns
     - +5.148 ns
   * - fast, setup
     - +4.237 ns
     - +1.059 ns
   * - fast, hold
     - +1.842 ns
     - +5.642 ns

The slow corner, which binds, reads 0.14 ns better at placement than behind
the tree. The fast corner's estimate uses the slow latency and is optimistic
for setup, as r21 says.

Mutants
=======

The release run's mutant draw left three survivors in the whole design:
release 1.0's two (the preset read-data enable, #3, and ``sample0``'s
soft-reset value, #18) and the interpolator's ``early_product`` without a
reset (#0). Release 1.0's run proved #0 equivalent, and a function run of
this design at commit cdac8f5 proved #0 and #18 equivalent (29 of 30); in
this run the equivalence proofs of #0 and #18 ended undecided, and they count
as survivors. None of the three can be seen at the chip's ports by the
reasoning of review row M1, so no top-level test can catch them. 27 of 30 is
one below release 1.0's 28 of 30.

Not run
=======

The kit's extra DRC rules (``make extra-drc``, 75 minutes) were not run on
this GDS, and ``make view-sdc-slack`` was not run on these views. The mutant
proofs of ``make mutant-proofs`` were not repeated; the two 1.0 survivors are
caught by unit benches (``make mutant-survivors``), which the sign-off's
mutant score does not count.
