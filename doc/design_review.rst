=========================
Holmium-RDC design review
=========================

Each row is a fault shown in the plan by a concrete failing case, with its
fix and the run that covers it. R1 to R11 were found in the plan before design
work, and C1 to C5 in later cases worked through the plan. Bench runs are
named by their ``+test=`` argument to the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 190 Mb/s about one ADC word in ten gives one bit sample and one clk
       cycle in four has no FIFO word. A sample left alone in the pair
       repacker waited up to 3 cycles, and the timing loop reached 11 to 12
       cycles against 10.
     - serious
     - The repacker left the loop. The FIR window shifts by 0, 1 or 2 samples
       with lane valids, pairing follows the slicer, and the main tap has two
       taps ahead of it. The loop is counted per sample (recounted in C4).
     - loop-latency assertion in ``rdc_timing`` in every bench run,
       ``make check-loop-latency``, +test=workload, +test=acquire
   * - R2
     - After a drain the root gates stop. A zone load then writes taps and
       the NCO step into unclocked registers, and a BIST finds its own gate
       closed.
     - serious
     - Root gates are open in READ, DRAIN, LOAD and BIST, and a WORK write
       in idle opens them for its word. Loads and BIST start only from IDLE,
       and are otherwise refused and flagged.
     - +test=zone, +test=bist, +test=idle
   * - R3
     - rst_n rises while spi_sclk is idle. A reset synchronizer on spi_sclk
       releases only after two edges of the first frame, which then decodes
       two bits off.
     - serious
     - No synchronizer on spi_sclk. The frame logic is cleared while rst_n
       is low or spi_cs_n is high, and a frame open at release is ignored
       until spi_cs_n rises.
     - +test=spi, +test=resets, the chip-select check at the pads in every
       bench run, the frame clear check of ``make bench-crossings``
   * - R4
     - spi_cs_n rises 20 ns after the last bit, and its clear wipes the held
       word and request before the clk side has taken them.
     - serious
     - The held word and the toggle are reset only by rst_n. The toggle
       crosses through a two-stage synchronizer, without acknowledge, because
       the next write is at least 1.32 us later.
     - +test=spi, the held read word check of ``make bench-crossings`` in
       every read of the twelve bench runs
   * - R5
     - The dec_clk divider sat in the gated, soft-reset detector, so dec_clk
       stopped in idle, status could not show BIST done, and a datapath soft
       reset cut a dec_clk phase short.
     - serious
     - Divider and port registers sit on an ungated clk branch reset only by
       rst_n.
     - +test=idle, +test=resets
   * - R6
     - A clk-domain enable taken straight into the adc_clk gate can cut a
       Gray pointer's clock. Stopping the capture when the read gate falls
       leaves the last 128 to 255 steps of a sector undecoded.
     - serious
     - The gate enable crosses into adc_clk through a two-stage synchronizer.
       DRAIN runs a last traceback that decodes and sends every held step.
     - +test=drain, with the read gate falling at each phase of adc_clk
   * - R7
     - With 10 pF on every output, every output pad fails its Liberty
       capacitance limit (2.1 pF for the 16 mA pad, 2.6 pF for the 30 mA
       pad) at every corner.
     - serious
     - Outputs use sg13g2_IOPadOut30mA. The constraints keep 10 pF, and the
       pad pins are listed as macro pins held to their tables' 30 pF range.
     - sign-off electrical check
   * - R8
     - vga_gain on the north and status on the south, timed against dec_clk
       on the east from registers far from their pads, had -0.05 to +0.15 ns
       of setup slack.
     - minor
     - Every forwarded-clock port register sits beside its pad on the
       ungated branch, within 0.15 ns of the divider's clock arrival.
     - sign-off timing, mode func, at both corners,
       ``make check-clock-insertion``
   * - R9
     - Testing the two-port memories as written on port B and read on port A
       needs about 550 test-only flops.
     - minor
     - March C- runs in the functional directions. The unused enables are
       tied inactive.
     - +test=bist on RTL and on the final netlist, sign-off timing, mode
       bist
   * - R10
     - March C- leaves every preset word at zero, and the next zone load
       gives zero taps, a zero NCO step and zero gains.
     - minor
     - BIST clears presets_valid, a complete preset image sets it again, and
       a zone load without it is refused.
     - +test=bist, +test=zone
   * - R11
     - One adder, comparators and the select, with clock-to-output, setup,
       200 ps uncertainty and 5% derate, came to about 7.0 ns of 7.5 ns at
       the slow corner.
     - minor
     - Under d=1 each state has two or three predecessors, so the select is
       3:1. Metrics are modulo and branch metrics registered ahead. The
       recursion is the first path checked at placement.
     - sign-off timing, mode func, slow corner, with the recursion's slack
       recorded in runs/
   * - C1
     - Nothing fixed the equalizer's delay. The taps can move toward a delay
       of 0.1 bit while the NCO shifts the phase to compensate, and both
       drift over a long read.
     - serious
     - Tap MAIN+1 is never adapted and keeps its preset value.
     - +test=longread, a long read from phase-shifted taps
   * - C2
     - The delay line read at a fixed decision latency pairs decisions with
       the wrong samples, because the latency in steps varies (0.7125 steps
       a cycle at 190 Mb/s, FIFO-empty cycles).
     - serious
     - Each final decision pair carries its step number, which addresses the
       delay line.
     - +test=workload, +test=longread, +test=capacity
   * - C3
     - A read gate rising during the drain or the BIST had no defined
       outcome.
     - serious
     - The read is deferred until the activity ends and read_deferred is
       set. The longest waits are 480 clk cycles (3.6 us) for the drain and
       2,600 cycles (19.5 us) for the BIST. Zone loads and preset accesses
       during BIST are refused and flagged.
     - +test=drain, +test=bist, +test=zone
   * - C4
     - R1's count kept 2 cycles of wait and 2 of reserve. At 100 Mb/s sample
       k+1 can come one FIFO-empty cycle late and k+2 one cycle later, so the
       wait is 3 cycles and the total was 11 against 10.
     - serious
     - Recount: wait up to 3, fixed stages 6, reserve 1, total 10. The step
       used is clamped to 2.0 at most, so every input pair gives a bit
       sample, and the FIFO reader pops only with two words visible, so
       there is at most one empty cycle in a row.
     - loop-latency assertion in every bench run, +test=acquire at
       100 Mb/s, +test=capacity, ``make check-loop-latency``
   * - C5
     - With test_mode 1 and scan_en 0 the muxes drive the adc_clk and
       spi_sclk trees from clk, and no mode times scan capture, so a slow or
       hold-failing capture path gives false scan fails.
     - serious
     - A fourth mode, capture (test_mode 1, scan_en 0, clk at 40 ns driving
       every domain), timed without the functional crossing exceptions, is
       a mode of the sign-off configuration.
     - sign-off timing, mode capture
