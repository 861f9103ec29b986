=================================================
r13: the long read from 200 random start states
=================================================

Earlier runs left open whether the timing loop holds from any power-up state.
After the LMS start fix, 18 of 80 random start states still failed the long
read, 3 of them by a one-bit slip. After the clock gates were opened during reset, 30 starts of
each bench run read cleanly, which did not rule slips out.

``make check-start-states`` now runs ``+test=longread`` on the RTL from start
states 1 to 200, four simulations at a time with one thread each. In every run
each register and memory word of ``holmium_rdc`` starts from a value drawn from
the seed, so only the reset can clear it. A second top level counts the bits
in error against the case after the bench ends, and finds the shift that lines
the stream up again after the first error. The check fails on a slip, on any
bit in error, on any other bench failure, and on a run that did not finish or
whose lines can't be read.

It ran on commit c547907, with the RTL of 0414515 and the cases of 3729640::

    start states: 200 starts, seeds 1-200, 4 at a time, logs in build/start_states
    start 1: pass, 0 bits in error (3 s)
    ...
    start 200: pass, 0 bits in error (2 s)
    start states: 200 starts in 133 s: 200 clean, 0 slipped, 0 with bit errors but no slip, 0 failed otherwise, 0 not run or unread
    start states: PASS

The 200 logs are identical byte for byte, so nothing that the reset leaves
behind reaches the loop or the decisions on this read. Every register of the
NCO, interpolator, timing detector, loop filter, FIFO, AGC, baseline and LMS
has an asynchronous reset from ``rst_n`` or its synchronized copy. The other
power-up contents (delay line, survivor and preset memories, the detector's
unreset registers) are written before they are read, as the identical logs
bear out. The RTL and the reset section of the specification are unchanged.

To see more of the space, the same check ran on seeds 201 to 1000, and on
seeds 1 to 200 at each of the other three adc_clk phases (``+seed=2``, 3 and
4, phases 5.5, 7.6 and 1.3 ns, with ``START_PLUSARGS``). Every run was clean,
and within each phase the logs are again identical. Every phase read 47,999 of
47,999 checked bits with a mean frequency word of -2.27 against -2.1 expected.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL
     - Starts
     - Clean
   * - earlier, after the LMS start fix
     - a2b65fb
     - 80
     - 62 (3 slips, 15 other failures)
   * - earlier, gates open during reset
     - 0414515
     - 30 for each bench run
     - 30
   * - ``make check-start-states``
     - 0414515
     - 200
     - 200
   * - seeds 201 to 1000
     - 0414515
     - 800
     - 800
   * - seeds 1 to 200 at adc_clk phases 5.5, 7.6 and 1.3 ns
     - 0414515
     - 600
     - 600

The check was seen to fail. ``make check-start-states-fails`` copies the RTL
into the build folder and takes out the LMS guard on a read's first pair,
so step 0 reads delay-line address 511 before the read has written it::

    start 2: slip, 5565 bits in error, first at sent bit 38533, slip +1 (2 s)
    start 3: slip, 3453 bits in error, first at sent bit 38408, slip +1 (2 s)
    start 5: slip, 9238 bits in error, first at sent bit 20375, slip +1 (2 s)
    start states: 8 starts in 5 s: 5 clean, 3 slipped, 0 with bit errors but no slip, 0 failed otherwise, 0 not run or unread
    start states: the check failed as expected

By hand, outside the repository, a copy of the cases with one bit of
``longread.bits.hex`` flipped gave ``bit errors, 1 bits in error, first at
sent bit 6341, no slip`` for seeds 1 and 2. A missing source stopped the check
before any run, and runs without the counting top were reported as ``not run,
exit 0, no bit error count``, both with exit status 1.

Not checked here: the other eleven bench runs, which the earlier 30 starts
cover; netlists, whose random starts are the sign-off's gate-level runs; other
frequency offsets than the case's 120 ppm; and unknown values, which a
two-state start can't show. The seeds draw the design's state only, not the
testbench's. The zone presets in ``tests/cases/`` may be regenerated, so the
check is to be run again after that (``make check-start-states``, about two
and a half minutes).
