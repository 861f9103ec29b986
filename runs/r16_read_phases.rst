==================================
r16: read start phase sweep
==================================

Every sector read of the testbench starts at a time set by the SPI frames
ahead of it, so each test meets clk and adc_clk at one phase only. Both clocks
return to the same phase every 30 ns (four clk and three adc_clk cycles). An
earlier probe, on the preset image from before the AGC acquisition phase, had
seen the workload read make a bit error at sent bit 14317 for about a third of
the start delays in each 30 ns.

The bench now takes ``+read_delay_ps=N``, which delays the rise of read_gate
and the start of the ADC stream together by N ps in every sector read, so the
stream still begins at the first adc_clk edge after the gate rises. The
default of 0 leaves every run unchanged. The sign-off's bench group passed all
17 items with it (``--only lock,design,bench``, 21 s), with the workload read
starting at 52,080 ns as before.

``make check-read-phases`` runs ``+test=workload``, ``+test=acquire`` and
``+test=longread`` at delays of 0 to 59.5 ns in 0.5 ns steps, two runs at a
time. A second top level counts the bits in error of every sector read, from
64 bits into the data to the end of the checked bits. A run passes on a clean
exit, the bench's ``BENCH PASS`` line and no bit in error in any of its reads
(one for workload and longread, three for acquire). A run that times out,
lacks its verdict or its read counts, or prints a count line that can't be
read fails the sweep as not run.

Result
======

It ran on commit 9ba9383, with the RTL of d6c1e82 and the cases of e31face::

    read phases: 360 runs in 128 s
    test        runs  pass  fail  not run  failing delays (ns)
    ----------------------------------------------------------
    workload     120   120     0        0  none
    acquire      120   120     0        0  none
    longread     120   120     0        0  none
    read phases: PASS

Every run read every checked bit: 16,319 in the workload read, 7,998 in the
three acquire reads and 47,933 in the long read. The delays do change the
reads. The long read's mean frequency word falls into three groups by phase
(-1.82, -2.09 and -2.82, against -2.1 expected), in the same shares at 0.1 ns
steps.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Commit
     - Delays
     - Runs
     - Failing
     - Time
   * - ``make check-read-phases``
     - 9ba9383
     - 0 to 59.5 ns, 0.5 ns steps
     - 360
     - none
     - 128 s
   * - ``READ_PHASE_DELAYS=0:59900:100``
     - 9ba9383
     - 0 to 59.9 ns, 0.1 ns steps
     - 1,800
     - none
     - 624 s
   * - ``+seed=2``, 3 and 4 (adc_clk phases 5.5, 7.6 and 1.3 ns)
     - 51f851f
     - 0 to 59.5 ns, 0.5 ns steps
     - 3 x 360
     - none
     - 58 to 59 s each, four at a time

Since nothing failed on the current RTL and presets, no loop was traced.

The failing input
=================

``make check-read-phases-fails`` runs the workload read on a copy of the
cases whose preset image is that of commit db0ea43
(``tests/cases/envelope_bad_presets.hex``), with no acquisition word in the
zone records. The sweep must fail at some delays and pass at others::

    workload 0 ns: fail, 944 bits in error, first read 1 at 14317, workload: decoded bit 14315 differs from sent bit 14317 (1 s)
    ...
    workload     120    80    40        0  0-8.5, 29-38.5, 59-59.5
    read phases: FAIL
    read phases: the sweep failed as expected

This is the probe's error, at the same sent bit, and a third of each 30 ns
again. The band lies at other delays than the probe's 13 to 22 ns, because
the bench's own start time is not the same (not checked further). At 1 ns
steps the same image also fails the acquire test at 19 to 20 and 49 to 50 ns,
while the long read passes.

To find the loop, the workload read ran at 0 ns (failing) and 15 ns (passing)
with a probe outside the repository that sums the timing detector's error, the
loop filter's frequency word, the gain code, the baseline offset and the taps
over blocks of 64 sent bits. Gain and baseline are the same in both runs, and
the taps differ by one LSB of tap 0. The timing loop parts at sent bit 14,016,
where a detector error of 2,094 pushes the frequency word from about -1,000 up
to +5,000, where it stays for the rest of the read::

    PROBE bit 14016 mean|err| 307.8 peak 2094 freq -262..1543 gain 126 offset -3     (0 ns)
    PROBE bit 14016 mean|err| 234.6 peak 855 freq -466..542 gain 126 offset -3       (15 ns)
    PROBE bit 14144 mean|err| 606.3 peak 2880 freq 3311..5315 gain 127 offset 1      (0 ns)
    PROBE bit 14144 mean|err| 315.7 peak 874 freq -1729..-611 gain 127 offset 2      (15 ns)

The first bit error follows some 300 bits later. The count of 944 is not a
count of wrong decisions alone, because the counter does not line the stream
up again after a slip.

The other ways to fail were seen by hand. A run without the counting top was
reported as ``not run, exit 0, 0 of 1 reads counted`` (0 of 3 for acquire) in all six runs, a
missing cell model stopped the sweep with ``FAIL: missing sources`` before any
run, and a time-out of 0 s gave ``not run, time-out after 0 s``, each with
exit status 1. A count line that the script can't read was not tried.

Not checked
===========

The other nine bench runs were not swept, nor netlists, other clk periods,
other frequency offsets or delays past 60 ns (the pattern repeats every
30 ns). The count starts 64 bits into the data, so errors while the loops
acquire are left to the bench's own check, which starts at the end of the
preamble for the zone 0, zone 8 and long reads.
