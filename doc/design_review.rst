=========================
Holmium-RDC design review
=========================

Each row is a fault shown in the plan by a concrete failing case, with its
fix and the run that covers it. R1 to R11 were found in the plan before design
work, and C1 to C5 in later cases worked through the plan. A1 to A8 were
found in a review of the AGC acquisition phase, the zone plan and the
operating envelope, with only the requirements and those parts of the plan
to hand. B1 to B12 were found the same way in a review of release 1.1's
changed plan: the gain round trip, the windowed AGC and the hang-up detector.
M1 records release 1.0's two surviving mutants and M2 the one that release
1.2's change added. E1 to E17 were found in a review of release 1.2's changed
plan (the direction rule of the half-bit move, the FALSE_LOCK status, the
spare cells and the flow of the functional change), and F1 to F9 in a review
of release 1.3's changed plan (new meanings, spare mapping and metal-only
flow), each with only the requirements and that plan to hand. G1 to G10 were
found in a review of release 1.3's power integrity at the worst-case current
corner (the corner choice, the current derivation and the pad ring model),
with the requirements, the power guide, the run record and the scripts to
hand. H1 to H12 were found in a review of run r36's pad ring noise model, its
receiver criteria and its levers, with the scripts, the cases and the runs'
traces to hand. H13 to H17 were found while release 1.4 was built and
judged, in its frozen check, GDS comparison and own checks, I1 to I8
while release 1.5's mends were written and its change was built, and I9 while
release 1.6's change was built. Bench runs are named by their ``+test=`` argument to the
top-level testbench.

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
       set. The longest waits are 533 clk cycles (4.0 us) for the drain and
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
   * - A1
     - The operating envelope asks every zone to read without a bit error,
       but other sets of data and noise seeds fail some reads. Only the
       seed set of run r12, on which the presets were fitted, reads every
       corner. Over 22 more sets, 13 of 11,264 reads failed, all at
       amplitude 0.85 (runs r12 and r19).
     - serious
     - Fixed in release 1.1. The cause was a false timing lock near half a
       bit in the preamble, stable in some zones even at the right gain, and
       a sign-loop AGC that is weak on the preamble and hunts with the gain
       round trip (run r20). The AGC now works on windows of whole preamble
       periods and a hang-up detector moves a false lock by half a bit. On
       40 seed sets that no fit or trial had read, used once, 0 of 20,480
       reads failed with a 12-word round trip, and 0 of 10,240 at amplitude
       0.80 (run r20). The RTL of release 1.0 did not show the model's false
       lock at 21 corners where the model fails.
     - ``make check-envelope-seeds`` and ``make envelope-margin`` (r20),
       ``make check-envelope``, and on the RTL +test=acquire (zones 0, 8,
       13 and 15 at amplitude 0.85)
   * - A2
     - The acquisition length (record word 25) is not tied to the preamble.
       In zone 15 at +500 ppm the 1,024-bit preamble is 538 ADC words, so a
       length of 512 leaves 26 words if the read gate rises on time, and a
       read gate 200 bits late runs the acquisition target about 125 bits
       into data. The largest length, 4,095 words, never ends in a sector.
     - serious
     - The length must not exceed the preamble's ADC words at +500 ppm less
       the read gate's delay after the preamble starts. The presets use
       512 words, which holds for a read gate at the preamble's start in
       every zone. A late read gate is outside the stated envelope and is
       not tested.
     - ``make check-envelope``, +test=acquire, which also reads the gain
       code after acquisitions of 21 and 6 words and compares it exactly
       with the initial code plus two codes a word
   * - A3
     - Restarts, resets and preset writes during the acquisition phase were
       not defined.
     - serious
     - Already handled by the RTL, now stated here. Each rise of the read
       gate and each soft reset of the capture restarts the count and
       reloads the initial gain code. A falling read gate stops the count.
       Word 25 reaches the AGC through a zone load or a WORK25 write,
       never from a preset memory write alone. With the adc_clk reset
       alone no words arrive, so the count waits and the phase resumes
       after the release. Only the read gate restart is covered by a test.
     - +test=resets, +test=acquire, +test=zone
   * - A4
     - A large proportional kick could owe three samples in one input pair
       in zone 15, where the interpolator has two lanes.
     - serious
     - Already handled. The kick is clamped to under one input sample, and
       the NCO holds each pair's first position in [-1, 2), so a pair gives
       one or two samples and the rest falls to the next pair.
     - loop-latency assertion in every bench run, ``make
       check-loop-latency``, +test=acquire at 103 Mb/s
   * - A5
     - The AGC round trip through the gain code port, the VGA and the ADC
       is not in the reference model. A sign-sign loop at step shift 0
       with a 10-word round trip hunts by about 20 codes.
     - moderate
     - Fixed in release 1.1. The specification states a round trip of up to
       12 ADC words, the model delays every gain code by it plus the 8 words
       inside the chip, and the bench's ADC model applies each code 12
       adc_clk edges after the port shows it. The AGC sums over windows and
       holds for 22 words after each update, so the round trip cannot make
       it hunt.
     - every bench run, ``make check-envelope`` (r20)
   * - A6
     - The loop budget assumes two samples ahead of the main tap. A centred
       11-tap filter would take 15 cycles against 10.
     - moderate
     - Already handled for this design. TAPS is 5 with the main tap at
       index 2, and the RTL is frozen at that count. A longer filter would
       need its taps after the main tap.
     - ``make check-loop-latency``
   * - A7
     - The envelope did not state the nominal amplitude, where noise and
       DC offset enter, the channel response or the bit counting window.
     - moderate
     - The reference model defines them: a 96 LSB nominal peak at gain code
       128, white noise of 1.0 LSB rms added before the amplitude scale, the
       DC offset added after the VGA, the Gaussian spot of each zone, and
       bits counted from 64 bits after the preamble to 40 bits before the
       sector's end.
     - ``make check-envelope``
   * - A8
     - An AGC target above 127 can't be reached by a saturated sample, and
       drives the gain code to 255.
     - minor
     - Targets above 127 are not supported. Every preset target lies below
       64.
     - not covered by a test
   * - B1
     - The round trip is counted from the port register, so a board designer
       cannot see what is left at the pins, and the settling accuracy and
       the path from the accumulator to the port register were not stated.
     - moderate
     - The integration notes now give the budget at the pins: of the
       12 words (120 ns), the wait for the falling edge of dec_clk takes at
       most 15 ns and the output pad about 5 ns, which leaves 100 ns from
       the pin to the first ADC word at the new gain, settled to half a code.
       The gain code feeds the port register directly, so the internal
       8 words end at the accumulator and the hold rule holds.
     - the bench's ADC model at a 12-word round trip in every bench run,
       ``make check-envelope`` at 12 words
   * - B2
     - A read started its first window at once, while the VGA still held
       the code of the read before, so the first update could be wrong by
       many codes.
     - serious
     - Fixed. A read and a capture soft reset start with a hold of 22
       words.
     - +test=acquire counts the windows exactly behind the first hold; the
       model's sweeps with the VGA starting at code 0 and at 255 (run r20)
   * - B3
     - The count of L2 and L6 decisions alone cannot tell a gain 17% low at
       the right phase from a false lock.
     - serious
     - Fixed. A block moves the phase only if it also holds at most 12 L3
       or L5 decisions, which are a third of the decisions at the right
       phase at any gain and nearly vanish at the false lock. No RTL test
       runs the right phase with the gain 17% low.
     - +test=acquire (held L3 decisions give no move), the model's sweep at
       amplitude 0.80 (run r20)
   * - B4
     - The half step joins the kick before its clamp to under one sample and
       the NCO's hold of the phase in -1 to 2 samples, so in zone 0 (half a
       bit is 0.97 samples) the move can be cut short.
     - moderate
     - Fixed in release 1.2. The half step bypasses the clamp, and the NCO
       applies it forward or backward, whichever keeps the kicked position
       inside the hold window. Forced at 48 NCO phases in steps of 1/16
       sample, release 1.1 cut 15 moves short in zone 0 (from phase 1.07,
       by up to 0.92 samples) and 8 in zone 15. Release 1.2 moved all 96 by
       half the nominal step within 1/64 sample. The reference model has
       the clamp and the hold since run r24 (``--timing-loop rtl11`` and
       ``rtl12``).
     - ``make eco-half-moves`` (+test=acquire with the move probe), run r25
   * - B5
     - A wrong move in the last blocks is never undone, and no status shows
       a false lock still present at the end.
     - moderate
     - Fixed in release 1.2. HANGUP bit 4 (FALSE_LOCK) keeps the verdict of
       the last judged block and is cleared with the move count. A wrong
       move at the right phase still needs the L3 and L5 decisions to
       vanish, which they do not on the preamble or on data.
     - +test=acquire and +test=resets of the changed bench (set after held
       L2 reads, clear on clean reads, each reset), run r25
   * - B6
     - A read gate that rises late puts judged blocks into the data.
     - moderate
     - The tests end before bit 970 of the preamble in zone 15, so the read
       gate must rise within 54 bits of the preamble's start there for every
       block to lie in the preamble (the integration notes say so). A block
       on data needs L3 and L5 to vanish as well, which random data does not
       do, but a 3T tone could. A late read gate is outside the stated
       envelope and untested.
     - not covered
   * - B7
     - The outcomes where events meet on the AGC's windows were not stated.
     - moderate
     - Stated in the specification. A restart wins over a window's end in
       the same cycle. A falling read gate holds the position and the sum,
       and the next restart clears them. Across the change from acquisition
       to tracking each word's error uses its phase's target and the
       window's end its phase's shift. A WORK write of word 26 during a
       read is not supported.
     - +test=resets (soft resets mid-sector), +test=acquire
   * - B8
     - What each reset does to the windows and the detector was not stated.
     - moderate
     - Stated in the specification. A capture soft reset restarts the AGC
       with a hold, and a datapath soft reset restarts the timing loop and
       the detector. A capture reset alone leaves the detector judging
       blocks while the gain settles, which the L3 and L5 condition makes
       safe.
     - +test=resets
   * - B9
     - Tracking has a time constant of about 40 windows (3,000 words), so
       an amplitude step in the data is still mostly there at the sector's
       end, and there is no AGC hold input for defects.
     - moderate
     - Open. The envelope has no amplitude step, and none was tried. The
       tracking shift is a preset, so a faster one can be loaded.
     - not covered
   * - B10
     - The envelope was not met on seed sets the presets were not fitted on.
     - serious
     - Fixed, see A1.
     - run r20
   * - B11
     - Some figures that verification needs were not given.
     - minor
     - The specification gives the widths (a 19-bit signed window sum,
       a 37-bit shifted step before the 24-bit saturation), that each read
       opens with a hold, and that a block closing with a second lane counts
       that lane. LMS adaptation runs from the read's start, also during the
       hang-up tests.
     - +test=acquire (exact window counts)
   * - B12
     - Bring-up would expect to read the new loops' state.
     - minor
     - GAIN shows the gain code and HANGUP the moves of the last read. No
       saturation flag was added.
     - +test=acquire reads HANGUP
   * - M1
     - Two mutants survived release 1.0's mutant check: the preset memory
       wrapper's read-data register enable stuck at 1, which shows the
       macro's stale output after a reset, and ``sample0`` reading 8'h80
       during a capture soft reset, which its valid bit masks. Each changes
       its unit's ports but nothing that the chip's ports show.
     - minor
     - Caught by tests, not proved. The equivalence checker found each unit
       different at its ports within seconds, and its proofs on the smallest
       parents (``rdc_host`` and ``rdc_core``) ended undecided within their
       1,800 s budgets. The preset memory unit bench checks that read data is
       cleared by reset and held until the next read, and the capture unit
       bench checks that both samples read zero during a soft reset.
     - ``make mutant-survivors`` (with ``make mutant-survivors-fails``);
       ``make mutant-proofs`` repeats the undecided proofs
   * - M2
     - Release 1.2's mutant check left the backward kick's bit 21 stuck at 1
       where the proportional part is clamped low. With the kick clamped at
       -1 sample the forward kick is at most 0, so the NCO never selects the
       backward one, and no port shows the mutant while the nominal step is
       2.0 or less, as the interface allows.
     - minor
     - Caught by a test, not proved. A unit bench of the changed loop filter
       checks both kicks in zones 0 and 15 with the kick clamped low, clamped
       high and small.
     - ``make eco-mutant-survivors`` (with ``make eco-mutant-survivors-fails``)
   * - E1
     - The netlist comparison leaves out only the scan outputs, so the scan
       pins of 4,516 chain flops and the clock gates, driven by scan nets in
       the layout, could be rewired to ties and break all four chains.
     - serious
     - Not a fault of the flow as built. Only pins that the changed netlist's
       cell has are compared, and its flops have no scan pins, so no SCD or
       SCE pin is touched (none is among the 144 rewired inputs).
     - ``make check-netlist`` on the changed layout (scan shift through
       every chain), runs r27 and r31
   * - E2
     - A change that shows in one sum value only, such as ``>=`` against
       ``>`` at exactly 2.0, is hit by random vectors with odds near 1e-4,
       so the comparison can miss a changed input or reuse a wrong net.
     - moderate
     - The equivalence check of the final netlist against the changed RTL's
       netlist and the RTL check against the changed RTL catch it before
       release. It happened once, on a scratch netlist, with a net that was
       all ones on 7,168 vectors; constants now need an empty support.
     - equiv and rtl of the change's sign-off, runs r26, r27 and r31
   * - E3
     - Spare groups are locked before they are legalized, and those beside
       the NCO take sites that the new cone needs.
     - moderate
     - Partly fixed. Spares are locked only during the new logic's global
       placement and are legalized with it. They still take sites near the
       changed modules, and the NCO met +0.25 ns in the flow's own timing.
     - placement and slack of the change's sign-off, runs r27 and r31
   * - E4
     - New cells can sit under a neighbour's Metal1 or Via1 wire, which is
       not routed again.
     - moderate
     - The detailed router repairs the violations it finds on any net, and
       routed the change with 0 violations. It also reroutes untouched nets:
       in run r29 it left 3.65 um of the clk trunk at the default width, so
       the change's routing steps now route again any trunk net that they
       narrowed beyond the start's pieces (eco/trunk.tcl, run r30).
     - routing and DRC of the change's sign-off and ``make
       check-trunk-width`` on the changed layout, runs r30 and r31
   * - E5
     - Removed fillers are start cells, so the frozen placement would list
       them.
     - moderate
     - Not seen. The frozen check counts no filler; only the 826 removed
       logic cells needed a listed exception.
     - frozen of the change's sign-off
   * - E6
     - Repair runs in func only, while BIST is the tightest mode (+0.199 ns).
     - moderate
     - Open as a risk, checked by sign-off in every mode at both corners.
     - slack of the change's sign-off, runs r27 and r31
   * - E7
     - A new register could take a leaf behind another clock gate.
     - moderate
     - Not a fault of the flow as built. A new register's clock must have the
       same vector as its clock in the changed netlist, so the same gate.
       The first build put all 28 on one leaf (34 sinks); they now hang in
       groups of seven on four new leaf buffers.
     - clocks, electrical and equiv of the change's sign-off
   * - E8
     - FALSE_LOCK is 1 exactly when the last judged block moved, so it never
       tells whether the last move worked.
     - moderate
     - Closed by release 1.3. FALSE_LOCK also takes the skipped block's
       verdict, so a move followed by a block is tested. A move in the last
       block stays untested (row F4).
     - cured and held reads in zones 0 and 15 of the acquire test, run r32;
       fails on release 1.2's RTL
   * - E9
     - No order is stated between a clear and a block close in the same cycle.
     - moderate
     - In the RTL a read start or soft reset wins, and it also drops a pending
       half step. The same-cycle case is not tested.
     - +test=resets (soft resets mid-sector), not the same cycle
   * - E10
     - HANGUP has no done bit, so a partial result looks final.
     - minor
     - Closed by release 1.3. HANGUP bit 5, DONE, is set once no test is
       left and held until the next read start.
     - DONE reads mid-test, in the last block and after the sync mark in the
       acquire test, run r32; fails on release 1.2's RTL
   * - E11
     - With the kick at least half a step the move is still cut short.
     - minor
     - Stated. The specification limits the tolerance to kicks smaller than
       the half step.
     - ``make eco-half-moves`` holds the kick at zero
   * - E12
     - The step format and the tolerance's step were not stated.
     - minor
     - The step is unsigned with 22 fraction bits, the half step is
       zero-extended, and the tolerance names half the nominal step.
     - ``make eco-half-moves`` in zones 0 and 15
   * - E13
     - The spare flip-flop is held in reset, and a group has no tie-high.
     - minor
     - Closed by release 1.3, whose DONE register is a spare flip-flop with
       its reset moved to the detector's reset net and its clock to a leaf
       with room. The fix needed no logic 1.
     - ``make metal-equivalence`` and frozen of release 1.3's sign-off, run
       r33
   * - E14
     - Near the memories a spare group can be about 290 um away.
     - minor
     - Open, and not met by release 1.3. Its fix took its 20 cells from the
       eight groups beside the hang-up detector and the register file, 14 to
       43 um from the units' middles, and no grid group. Two inverters of
       those groups could not be reached, their pins lying under held wires
       (run r34).
     - spare placement in runs r33 and r34
   * - E15
     - The 31 spare flip-flops have tied clocks and are unclocked registers.
     - minor
     - Not seen. The constrained check passed with them.
     - constrained of the change's sign-off
   * - E16
     - The frozen table compares with a rebuilt release 1.1, so a rebuild
       that differs from the shipped one passes unseen.
     - minor
     - Release 1.1's own sign-off holds its figures to the record and its
       views to the committed ones in the same make signoff.
     - record and rebuilt of release 1.1's sign-off, runs r27 and r31
   * - E17
     - The spare groups beside the changed modules lengthen the new cone's
       wires.
     - minor
     - As E3.
     - slack of the change's sign-off
   * - F1
     - The layout nets that stand for the new logic's terms were matched by
       random vectors, which can miss a comparison that differs only when
       its operands are equal, or a term that is equal only in reachable
       states.
     - major
     - The final netlist, scan off, is proved equal to the patched RTL by the
       equivalence checker, and the proof fails when read word bit 5 gets
       release 1.2's logic back. The proof runs after routing, not before
       the edit.
     - ``make metal-equivalence`` and ``make metal-equivalence-fails``, run
       r33
   * - F2
     - A proof against the patched RTL can't see a wrong patched RTL, for
       example DONE rising before the last block's verdict.
     - major
     - Bench cases of DONE and FALSE_LOCK were written from the
       specification and fail on release 1.2's RTL. The reference model was
       not given the new meanings, because the bench compares no HANGUP
       field with it. The cases ran on the final netlist only in the
       sign-off's gate-level bench.
     - acquire test and ``make metal-bench-release-fails``, run r32; gatesim
       of release 1.3's sign-off, run r34
   * - F3
     - The frozen table holds only the top layers, and the metal fill is
       rerun on the merged GDS after that check, so a fill change on a held
       layer goes unseen.
     - major
     - Closed. The frozen check holds every cell's place, the base layers and
       Via4 up. The metal fill keeps release 1.2's fill and fills again only
       the tiles of Metal1 to Metal4 whose wires changed (21), and the GDS
       comparison by layer finds only Metal1 to Metal4 and Via1 to Via3
       changed, their fill only in those tiles.
     - frozen of release 1.3's sign-off and ``make metal-gds-xor`` (with its
       bad input), run r34
   * - F4
     - HANGUP reads 0x0031 both when a move in the last block is untested
       and when the block after a move still showed the pattern.
     - minor
     - Stated in the specification: FALSE_LOCK set with a nonzero move count
       means only that no cure was seen. No bit was added.
     - specification, Timing recovery
   * - F5
     - The plan did not say whether skipped blocks count toward ``blocks``,
       or whether the decision counts run in them.
     - minor
     - Stated in the specification, with the worked case of two blocks and
       a move in the first.
     - acquire test's held reads over four blocks, run r32
   * - F6
     - With ``loop_enable`` low, a firmware loop that waits for DONE never
       ends.
     - minor
     - Stated. With the loop off the detector tests no block and DONE stays
       0 for the whole read.
     - the no-hang-up read with the loop off in the acquire test, run r32
   * - F7
     - The DONE flip-flop is not a scan cell, so a capture cycle can load an
       unknown DONE into read word bit 5.
     - minor
     - Open. DONE is left off the chains. The scan shift and reset
       simulations pass on release 1.3's netlist, which shows the chains
       intact, not a capture cycle's effect on DONE.
     - ``make metal-netlist``, run r34; the capture case is not covered
   * - F8
     - Rerouted nets that gain or lose a load may have used Metal5, which the
       plan holds.
     - minor
     - Seen in run r33, where 10 of the 49 nets took Via4 and Metal5. Closed
       in run r34: every other wire is held while the changed nets are
       routed, and a net that only gained a load keeps its wire and takes a
       branch, so the four changed nets with Metal5 wiring keep it. The
       frozen table holds Via4 and Metal5 too.
     - frozen of release 1.3's sign-off and ``make metal-gds-xor``, run r34
   * - F9
     - The plan's line for the DONE register names no ``rst_n`` reset.
     - minor
     - Not a fault of the patch, which gives DONE the same asynchronous
       ``rst_n`` reset as FALSE_LOCK.
     - the bench's reset checks, run r32
   * - G1
     - The current density check took a segment's width across its main
       direction and read wire samples before pin samples, so a 0.45 um
       segment from a Metal1 rail into a cell's 0.26 um VDD finger at
       (419.85, 567.0) was judged on the rail's 1,499 um length (0.0%)
       instead of the finger (79.3% at the fast corner).
     - serious
     - Fixed: each sample takes the narrowest drawn extent in either
       direction over wires and pins together. The worst segment is now that
       finger, 71.4% typical and 79.3% fast, 95.6% with both estimates.
     - ``make check-em`` and its bad input ``em_cross_over``, run r35
   * - G2
     - The switching deck held no IOVDD or IOVSS pad cell, whose clamps sit
       between the rails. With them the group's IOVSS bounce behind 2.5 nH
       rises from 1.30 V to 1.53 V.
     - serious
     - Fixed: the deck places each carrying pad's IOVDD and IOVSS cells, and
       loads the kit's resistor models that their clamps need.
     - ``make check-io-bounce``, run r35
   * - G3
     - The 5 nH per supply pad had no stated source, and the integration
       notes' advice (two bond wires per pad, board decoupling) can't meet
       0.33 V: two wires give 1.25 nH per net and 0.87 V, and board
       decoupling sits outside the package inductance.
     - serious
     - Fixed in the notes: 5 nH is stated as the board's assumption for a
       bond wire and lead of a plastic package, the advice is replaced by the
       inductance that the group needs, its charge and di/dt.
     - integration notes, Simultaneous switching; ``make check-io-bounce``
       what-if runs, run r35
   * - G4
     - The stated cause, the 30 mA drivers, is not borne out: the 16 mA
       driver gives 1.29 V against 1.30 V behind the same pads.
     - minor
     - Fixed: the cause is the package inductance of the few supply pads
       beside the group. Decoupling on the die up to 10 nF was run and
       does not meet the limit.
     - ``make check-io-bounce`` what-if runs, run r35
   * - G5
     - The power guide gave the busiest I/O pad as 7.9 mA at 1.25 times,
       the 6.3 mA of the report scaled by 1.25 twice.
     - minor
     - Fixed to 6.3 mA.
     - power guide, I/O supplies
   * - G6
     - The hot leakage is added as a uniform scale of 1.055, but beside the
       survivor memories the local ratio of leakage to power is about 1.15
       to 1.20, and at the preset memories several hundred.
     - minor
     - Open as an estimate. The segments there are below 30% of the limit,
       and the standard cells' own ratio is below the scale. Adding each
       instance's leakage to the analysis would need a drop analysis of the
       project's own.
     - power guide, Results at the worst-case corner
   * - G7
     - The leakage bound averaged each cell over its input states, so it was
       not a bound: in their leakiest states the cells leak 1.54 times more.
     - minor
     - Fixed: the cells are taken in their leakiest Liberty state. The bound
       rises from 2.76 to 3.68 mW and the hot idle share from 9.5% to 10.8%.
     - ``make hot-leakage``, ``make worst-hot-idle``, run r35
   * - G8
     - The driver's peak current was given at 3.6 V only, not at 3.3 V.
     - minor
     - Fixed: a typical-corner run of the driver at 3.3 V and 25 C.
     - ``make check-io-supply``, run r35
   * - G9
     - The ring model's ideal sources make the pads beyond the nearest two
       carry nothing, and the notes showed that 0.00 mA as a fact.
     - note
     - Stated in the notes: the split is the on-chip rails' alone.
     - integration notes, Supply current
   * - G10
     - The worst-corner supply pad table still called the I/O pads not
       analysed.
     - note
     - Fixed: the I/O rows are left out of that table and given beside it.
     - generated worst-corner supply pad table, run r35
   * - H1
     - The lever study named a 3 ns launch spread with ``dec_clk`` half a core
       cycle later, which costs about 6.6 ns of setup at the slow corner,
       where delay cells are 2.2 times slower, and misses by 1.9 ns. Board
       series resistors and on-die decoupling were not tried in the ring
       model, and moving ``dec_clk`` changes the interface's statement that
       data is centred on its rising edge.
     - serious
     - Fixed in the record: every spread is sized at the slow corner (1.7 ns
       with the half-cycle move, 1.9 ns with ``dec_clk`` delayed by cells),
       and what-ifs of 33 ohm series resistors and of 1 and 10 nF of on-die
       decoupling were added. The interface change is part of release 1.4's
       plan.
     - what-if cases of ``make check-io-victims``, run r36
   * - H2
     - The bounce was given as the IOVSS peak above the board's ground and the
       IOVDD dip below 3.6 V only. The ringing swings as far the other way:
       IOVSS reaches -1.14 V when the group falls, the 1 ns spread's IOVSS
       goes to -1.04 V, and quiet outputs reach -1.07 V at the board.
     - serious
     - Fixed: the report gives both swings of each I/O rail and the outputs'
       lowest and highest level at the board, and the documents give both.
       No limit is set for the over- and undershoot, because the board's
       receivers' ratings are not known; the integration notes give the
       figures.
     - ``make check-io-victims``, run r36
   * - H3
     - The monotonic test compared one sample step at a time with the 5 mV
       tolerance, so an edge that turns back by 150 mV in steps of 3.75 mV
       passed.
     - serious
     - Fixed: the turn back is measured against the furthest level reached
       so far. No verdict of run r36 changed.
     - ``make check-io-clock-fails``, run r36
   * - H4
     - Criterion (c) is static and judges every input in both phases. When
       the dip comes in scan shift, ``clk`` is high, ``rst_n`` is high and
       ``adc_clk`` and ``spi_sclk`` are not used, and a simulated receiver
       held at 0.4 V does not switch, because its protection resistor and
       capacitance filter the 150 ps dip.
     - serious
     - Partly fixed: criterion (d) holds every input pad at 0.4 V and judges
       each receiver's own output. (c) stays as set, and its failures in
       shift stay listed with this note. Judging each input in the state
       that its mode gives it is open.
     - ``make check-io-victims``, run r36
   * - H5
     - Quiet ``spi_miso`` is judged in scan shift, where the SPI port is idle
       (``spi_cs_n`` held high), and a switching ``spi_miso`` is never judged.
     - moderate
     - Open. The shift verdict stays listed with this note, and a sweep of
       ``spi_miso``'s edge against the group's is not run.
     - run r36
   * - H6
     - Left out of the model: the outputs' own package leads, the substrate
       between the I/O and core grounds, and the core's own switching. A
       5 nH lead on every output narrows (c) in the ``spi_miso`` case from
       +0.023 V to +0.002 V, and a path through the substrate would lower the
       bounce and can clear quiet ``spi_miso``.
     - moderate
     - Partly fixed: the outputs' leads are a what-if of the model. The
       substrate and the core's switching stay out, listed in the record.
     - what-if ``together_miso_fall_signal5nH``, run r36
   * - H7
     - The model had no make target or bad input, its first runs came from
       case names that were not committed, its reuse stamp left out the run
       copies of the kit's netlist and diode models, and a stale switching
       point could be read.
     - moderate
     - Fixed: ``make check-io-victims`` with two bad inputs, committed cases,
       a stamp over every run copy, and the switching point's file removed
       before each run.
     - ``make check-io-victims-fails``, ``make check-io-clock-fails``, run r36
   * - H8
     - The spread cases differ from the aligned ones by at most 0.1 ns of
       launch, mix setup-path and hold-path arrivals, and use function-mode
       rows for the port registers in shift.
     - minor
     - Stated in the record. The aligned cases are the bound.
     - run r36
   * - H9
     - Criterion (a) never judged ``dec_clk``'s high level ahead of a delayed
       fall.
     - minor
     - Fixed: the level ahead of the first edge is judged.
     - ``make check-io-victims``, run r36
   * - H10
     - The core inputs of the pads switch against the board's ground, not the
       core's own rails. With the core's current added, ``dec_clk``'s fall
       moved 0.41 ns later.
     - minor
     - Open, stated in the record.
     - run r36
   * - H11
     - Criterion (c) is judged at the fast corner only, while the switching
       point is 0.561 V at the slow corner.
     - minor
     - Open. The report gives the typical and slow switching points; the
       bounce is largest at the fast corner.
     - run r36
   * - H12
     - The ring model gives 0.59 V for the decision group, and the older
       check 1.09 V with four pads of each net, with no reconciliation.
     - minor
     - Stated: the older check holds only the group's drivers and the
       carrying pads' own cells, and leaves out the rest of the ring's
       devices and rails. It stays as the judged bounce check, and the
       documents give both figures.
     - ``make check-io-bounce`` and ``make check-io-victims``, runs r35 and r36
   * - H13
     - Run r37's candidate routed its changed nets incrementally, and the
       router moved the wires of 20 nets that the change did not touch,
       clock leaf nets among them, on Metal2, Via2 and Metal3 beside the
       delay cells. The frozen check and a trial GDS comparison showed them.
     - serious
     - Fixed: the changed nets are routed in a scratch database that holds
       every other wire and spliced in, and the nets whose Metal1 or Metal2
       wires cross a delay cell's site are rerouted with them and listed as
       frozen exceptions. No unlisted net changes wiring.
     - sign-off frozen check, ``make pads-gds-xor``, run r38
   * - H14
     - ``scan_out`` and ``spi_miso`` kept 30 mA drivers, though they are
       timed only against 40 ns clocks, and the shift case bounced 0.665 V.
     - moderate
     - Fixed: both use the 4 mA driver and keep +15.5 ns and +10.7 ns of
       setup. The shift case bounces 0.410 V.
     - ``make pads-timing``, ``make pads-ring``, run r38
   * - H15
     - The planned launch spread was shown by static timing alone, and no
       simulation asserted it at the pads.
     - moderate
     - Fixed: a netlist bench with each corner's SDF asserts the window
       around ``dec_clk``'s rise, the spread and ``dec_clk``'s distance from
       the last data edge over 100 launches. Release 1.3's netlist fails the
       spread assertion.
     - ``make pads-forward``, ``make pads-forward-fails``, run r38
   * - H16
     - The I/O supply check knew only the 30 mA driver and would have judged
       release 1.4 with the wrong cell.
     - moderate
     - Fixed: each output's driver is read from the netlist, any of the 4,
       16 and 30 mA cells, and an unknown output cell stops the check.
       Release 1.3's figures are unchanged.
     - ``make pads-io-supply``, ``make check-io-supply-driver-fails``, run r38
   * - H17
     - The two-pad bounce check launches the decision group aligned behind
       its east pairs, so it gives release 1.4 1.52 V while the ring model
       with the timed launches gives 0.368 V.
     - minor
     - Stated: the check stays as set and its miss stays listed; the
       documents give both figures.
     - ``make pads-io-bounce``, ``make pads-ring``, run r38
   * - I1
     - A datapath soft reset that ends a drain, followed within about 20
       cycles by a rising read gate, can still pass up to about six words of
       the old read to the new read's AGC and baseline loops before the
       capture's gate has popped them. The new read's gain then steps the
       wrong way for two or three words.
     - minor
     - Fixed in release 1.6: a read starts only after ``capture_enable`` has
       been low and ``capture_busy`` 0 for 15 cycles in a row, and the
       capture's gate stays open until then. The read starts up to 25 cycles
       later.
     - ``drain`` (reads after gate gaps of 3 to 9 cycles; release 1.5 fails
       at gaps of 3 to 7), release 1.6's host unit bench, run r40
   * - I2
     - The LMS update's timing rule (``y`` of final pair ``m`` uses the taps
       left by the updates up to ``m-3``) is checked only through the update
       count, the held-level falls and the model's long read, not by a
       cycle-exact reference.
     - minor
     - Stated. The equalizer's unit bench checks each replica sum against the
       taps in order and fails on a copy that uses the previous pair's
       window.
     - ``make fix-unit``, ``+test=adapt``, ``+test=longread``
   * - I3
     - ``dec_valid``'s port register, placed beside its pad, now also gates
       the packer's handshake, a one-cycle path from the die edge into the
       core, and carries one more load ahead of its delay chain.
     - minor
     - Timed: the path is in func at both corners, and the board windows of
       the forwarded outputs are checked again.
     - ``make fix-timing``, sign-off slack, run r39
   * - I4
     - Compared with the changed netlist, the layout's 31 spare flip-flops
       read as removed registers, and the one that release 1.3 made the
       hang-up detector's done register as a new one, so the change would
       have removed every spare and duplicated that register.
     - serious
     - Fixed: the comparison names the used spare as its register and leaves
       the unused ones out; the change then keeps all 31.
     - ``make fix-netlist``, sign-off frozen check, run r39
   * - I5
     - The paths from ``mu_shift`` through the LMS rounding add and the
       shifter into the accumulators are the slowest new paths, and
       ``mu_shift`` changes only on a preset write.
     - minor
     - Timed as single-cycle paths and met after the change's repair; no
       multicycle exception is taken.
     - sign-off slack, run r39
   * - I6
     - The netlist comparison, which matches nets by their values on random
       inputs, reused layout nets inside changed cones that agree on those
       values and differ on rare ones. The changed layout's hang-up detector
       counted moves wrongly in the acquire run at netlist level, and the
       equivalence check found a replica filter product bit apart.
     - serious
     - Fixed: the change copies the whole cone of every register whose input
       changed from the new netlist. The equivalence check passes and every
       bench run passes on the final netlist. The new registers' own inputs
       are still built by value matching, which the equivalence check covers.
     - ``make fix-equivalence``, sign-off gatesim, run r39
   * - I7
     - New cells in the fillers' sites under the clock trunk made the router
       narrow the trunk to the default width, and rerouting the trunk only
       moved the narrowed pieces.
     - moderate
     - Fixed: placement blockages over the trunk's wires hold the new cells
       off until they are legal, and the blockages are then removed.
     - ``make fix-change``, ``check-trunk-width``, run r39
   * - I8
     - The copied cones loaded the port registers' outputs, which start the
       forwarded outputs' delay chains, and moved ``dec_clk``'s launch 0.2 ns
       later, cutting ``dec_data[1]``'s board hold to 0.79 ns.
     - serious
     - Fixed: each port register hands its new loads to a buffer kept beside
       it; the hold is +0.892 ns at the slow corner.
     - ``make fix-timing``, run r39
   * - I9
     - The netlist comparison named a new register's output as synthesis
       did. In release 1.6 that name (``_00092_``) was already the layout's
       net of ``unit_clock_enable[0]``, so both registers drove it.
     - serious
     - Fixed: with ``--fresh-register-nets`` such an output gets a name of
       the change's own, and the change stage stops on any net name that the
       layout already has.
     - equivalence (rejected the double driver), the change stage's stop,
       run r40
