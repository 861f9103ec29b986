diff -ruN a/tb/holmium_rdc_tb.sv b/tb/holmium_rdc_tb.sv
--- a/tb/holmium_rdc_tb.sv
+++ b/tb/holmium_rdc_tb.sv
@@ -39,6 +39,9 @@
   localparam int READ_DEFERRED = 10;
   localparam int ACCESS_REFUSED = 11;
 
+  // HANGUP bits
+  localparam int FALSE_LOCK = 4;
+
   // CONTROL fields
   localparam logic [15:0] CONTROL_DEFAULT = 16'h003C;
   localparam logic [15:0] CAPTURE_RESET = 16'h0001;
@@ -612,29 +615,41 @@
     // phase but the one after a move, blocks of L3 decisions never move it,
     // and no decision before the start counts, neither an L3 that would hold
     // back a move nor an L2 that would make one in a block of L4
-    check_hangup_moves(3, 0, 13, 13, 0.0, 2);
-    check_hangup_moves(3, 0, 14, 14, 0.0, 0);
-    check_hangup_moves(1, HANGUP_LATE_START, 14, 13, HANGUP_SWITCH_NS, 1);
-    check_hangup_moves(1, HANGUP_LATE_START, 13, 15, HANGUP_SWITCH_NS, 0);
+    check_hangup_moves(3, 0, 6, 13, 13, 0.0, 2, 1'b1);
+    check_hangup_moves(3, 0, 6, 14, 14, 0.0, 0, 1'b0);
+    check_hangup_moves(1, HANGUP_LATE_START, 6, 14, 13, HANGUP_SWITCH_NS, 1, 1'b1);
+    check_hangup_moves(1, HANGUP_LATE_START, 6, 13, 15, HANGUP_SWITCH_NS, 0, 1'b0);
+
+    // A move in the first block and a clean last judged block leave FALSE_LOCK clear
+    check_hangup_moves(3, 0, 7, 13, 14, HANGUP_SKIPPED_NS, 1, 1'b0);
+
+    foreach (HALF_MOVE_ZONES[index]) check_half_moves(HALF_MOVE_ZONES[index], HALF_MOVE_STEPS[index]);
+    check_false_lock_clears();
   endtask
 
   localparam int HANGUP_LATE_START = 300;
   localparam real HANGUP_SWITCH_NS = 1200.0;
 
+  // Level switch in the middle of the skipped second block of 128 samples, about 190 bit samples into
+  // the read in zone 15
+  localparam real HANGUP_SKIPPED_NS = 1000.0;
+
   // Count the hang-up detector's moves in a read of held levels
   // The level is held outside the VGA and the baseline loop and adaptation
   // are off, so every decision is the level that the record word holds (L2 in
   // word 13, L3 in word 14, L4 in word 15), and the timing error is 0. The level changes from
   // the first to the second after switch_ns, about 230 bit samples into the
-  // read in zone 15, ahead of a start of 300.
-  task automatic check_hangup_moves(input int blocks, input int start, input int first_word, input int second_word,
-                                    input real switch_ns, input int expected);
+  // read in zone 15 at 1,200 ns, ahead of a start of 300. FALSE_LOCK must then
+  // show whether the last judged block held more L2 than the threshold.
+  task automatic check_hangup_moves(input int blocks, input int start, input int block_shift, input int first_word,
+                                    input int second_word, input real switch_ns, input int expected,
+                                    input bit expected_lock);
     logic [31:0] hangup_word;
     logic [15:0] value;
     int first_level;
     int second_level;
     string what;
-    hangup_word = {4'd12, 12'(start), 4'(blocks), 4'd6, 8'd16};
+    hangup_word = {4'd12, 12'(start), 4'(blocks), 4'(block_shift), 8'd16};
     first_level = int'($signed(record_word(15, first_word)[7:0]));
     second_level = int'($signed(record_word(15, second_word)[7:0]));
     what = $sformatf("held levels %0d then %0d, %0d blocks from bit sample %0d", first_level, second_level, blocks, start);
@@ -654,9 +669,102 @@
     read_held(first_level, ACQUIRE_READ_NS, what);
     write_register(CONTROL, CONTROL_DEFAULT);
     read_register(HANGUP, value);
-    note($sformatf("%0d half-bit moves with %s, expected %0d", value[3:0], what, expected));
+    note($sformatf("%0d half-bit moves with %s, expected %0d, false lock %b, expected %b", value[3:0], what, expected,
+                   value[FALSE_LOCK], expected_lock));
     if (int'(value[3:0]) != expected)
       fail($sformatf("%0d half-bit moves with %s, expected %0d", value[3:0], what, expected));
+    if (value[FALSE_LOCK] !== expected_lock)
+      fail($sformatf("false lock %b with %s, expected %b", value[FALSE_LOCK], what, expected_lock));
+  endtask
+
+  // Half-bit moves on a held L2 level
+  // Every decision is an L2, so each judged block of the plan moves the phase, eight moves in 15 blocks
+  // of 8 samples with the last block judged. Shifts of 31 and the zero timing error of a held level keep
+  // the kick and the frequency word at 0. The bench counts the moves and FALSE_LOCK through HANGUP. The
+  // size of each move is measured by rdc_tb_half_moves, which reads the zone and step of the sweep below,
+  // because the sign-off bench may not reach inside the design.
+  localparam int HALF_MOVE_ZONES [0:1] = '{0, 15};
+  localparam logic [23:0] HALF_MOVE_STEPS [0:1] = '{24'h7C4598, 24'h435E51};
+  localparam logic [31:0] HALF_MOVE_PLAN = {4'd0, 12'd64, 4'd15, 4'd3, 8'd4};
+  localparam int HALF_MOVE_COUNT = 8;
+  localparam int HALF_MOVE_READS = 10;
+
+  int half_move_zone = -1;
+  logic [23:0] half_move_step;
+
+  task automatic check_half_moves(input int zone, input logic [23:0] step);
+    logic [15:0] value;
+    int level;
+    int clean;
+    level = int'($signed(image[zone*32+13][7:0]));
+    configure_working(zone);
+    write_unit_taps();
+    write_register(PRESET_DATA_HI, 16'(step[23:16]));
+    write_register(WORK0 + 7'd20, step[15:0]);
+    write_register(PRESET_DATA_HI, 16'h0000);
+    write_register(WORK0 + 7'd21, 16'h1F1F);
+    write_register(PRESET_DATA_HI, HALF_MOVE_PLAN[31:16]);
+    write_register(WORK0 + 7'd27, HALF_MOVE_PLAN[15:0]);
+    write_register(CONTROL, 16'h0020);
+    note($sformatf("zone %0d at step 0x%06x held at L2 (%0d), %0d reads of %0d moves", zone, step, level,
+                   HALF_MOVE_READS, HALF_MOVE_COUNT));
+
+    half_move_step = step;
+    half_move_zone = zone;
+    clean = 0;
+    for (int read = 0; read < HALF_MOVE_READS; read++) begin
+      read_held(level, ACQUIRE_READ_NS, $sformatf("zone %0d held at L2", zone));
+      read_register(HANGUP, value);
+      if (int'(value[3:0]) == HALF_MOVE_COUNT && value[FALSE_LOCK] === 1'b1) clean++;
+      else
+        fail($sformatf("zone %0d held at L2, read %0d: %0d half-bit moves, false lock %b, expected %0d and 1", zone,
+                       read, value[3:0], value[FALSE_LOCK], HALF_MOVE_COUNT));
+    end
+    half_move_zone = -1;
+    write_register(CONTROL, CONTROL_DEFAULT);
+    note($sformatf("zone %0d held at L2: %0d of %0d reads with %0d moves and the false lock set", zone, clean,
+                   HALF_MOVE_READS, HALF_MOVE_COUNT));
+  endtask
+
+  // FALSE_LOCK is cleared with the move count, by a read start, a datapath
+  // soft reset and the pad reset, and kept through a capture soft reset
+  localparam logic [15:0] ONE_MOVE_LOCKED = 16'h0011;
+
+  task automatic false_lock_read(input int start);
+    logic [31:0] hangup_word;
+    hangup_word = {4'd12, 12'(start), 4'd1, 4'd6, 8'd16};
+    configure_working(15);
+    write_register(PRESET_DATA_HI, hangup_word[31:16]);
+    write_register(WORK0 + 7'd27, hangup_word[15:0]);
+    write_register(CONTROL, 16'h0028);
+    read_held(int'($signed(record_word(15, 13)[7:0])), ACQUIRE_READ_NS, $sformatf("held L2 from bit sample %0d", start));
+    write_register(CONTROL, CONTROL_DEFAULT);
+  endtask
+
+  task automatic check_false_lock_clears();
+    false_lock_read(0);
+    expect_register(HANGUP, ONE_MOVE_LOCKED, 16'hFFFF, "one block of held L2");
+    write_register(CONTROL, CONTROL_DEFAULT | CAPTURE_RESET);
+    write_register(CONTROL, CONTROL_DEFAULT);
+    expect_register(HANGUP, ONE_MOVE_LOCKED, 16'hFFFF, "false lock after a capture soft reset");
+    write_register(CONTROL, CONTROL_DEFAULT | DATAPATH_RESET);
+    write_register(CONTROL, CONTROL_DEFAULT);
+    expect_register(HANGUP, 16'h0000, 16'hFFFF, "false lock after a datapath soft reset");
+    note("false lock checked through a capture and a datapath soft reset");
+
+    // The tests of the second read start after its end, so only its start can clear the bit
+    false_lock_read(0);
+    expect_register(HANGUP, ONE_MOVE_LOCKED, 16'hFFFF, "one block of held L2 again");
+    false_lock_read(4095);
+    expect_register(HANGUP, 16'h0000, 16'hFFFF, "false lock after a read without tests");
+    note("false lock checked across a read start");
+
+    false_lock_read(0);
+    expect_register(HANGUP, ONE_MOVE_LOCKED, 16'hFFFF, "one block of held L2 before the pad reset");
+    pad_reset(RESET_LOW);
+    @(posedge clk);
+    expect_register(HANGUP, 16'h0000, 16'hFFFF, "false lock after the pad reset");
+    note("false lock checked across the pad reset");
   endtask
 
   // Count the windows of the acquisition through the gain code
diff -ruN a/tb/rdc_tb_half_moves.sv b/tb/rdc_tb_half_moves.sv
--- a/tb/rdc_tb_half_moves.sv
+++ b/tb/rdc_tb_half_moves.sv
@@ -0,0 +1,155 @@
+// Half-bit move probe
+
+`timescale 1ns / 1ps
+
+module rdc_tb_half_moves;
+
+  localparam int FRACTION = 22;
+  localparam int LANE_FRACTION = 6;
+  localparam int PHASE_STEPS = 16;
+  localparam int PHASES = 3 * PHASE_STEPS;
+  localparam int TOLERANCE = 1;
+  localparam int MOVE_CYCLES = 16;
+  localparam int ZONES = 2;
+
+  int sweeps;
+  int failures;
+  logic [23:0] forced;
+
+  initial begin
+    sweeps = 0;
+    failures = 0;
+  end
+
+  function automatic string samples(input int value, input int fraction_bits);
+    return $sformatf("%0.4f", real'(value) / real'(1 << fraction_bits));
+  endfunction
+
+  // Sweep the NCO phase of one zone over the hold window
+  // The phase register is forced to each phase in turn, so every lane 0 sample sits there until a half-bit
+  // move shifts the one sample that the kick reaches. A kick in a cycle without an input pair is carried
+  // into the forced value after the edge, as the NCO carries it in its own phase. Each phase lies half a
+  // lane fraction LSB above a multiple of 1/64, because a negative timing error still kicks by one step
+  // LSB at the largest proportional shift, which must not move the lane fraction.
+  task automatic sweep(input int zone, input logic [23:0] step);
+    int half;
+    int moved;
+    int short_count;
+    int unmoved;
+    int worst;
+    int worst_phase;
+    int lost;
+    half = int'(step[23:1]);
+    moved = 0;
+    short_count = 0;
+    unmoved = 0;
+    worst = 0;
+    worst_phase = 0;
+    $display("%0t half moves: zone %0d, step %s, half step %s samples, phases from -1 in steps of 1/%0d", $time,
+             zone, samples(int'(step), FRACTION), samples(half, FRACTION), PHASE_STEPS);
+    for (int index = 0; index < PHASES && holmium_rdc_tb.half_move_zone == zone; index++) begin
+      int phase;
+      int target;
+      int waited;
+      logic [23:0] carried;
+      bit requested;
+      bit done;
+      phase = -(1 << FRACTION) + index * ((1 << FRACTION) / PHASE_STEPS) + (1 << (FRACTION - LANE_FRACTION - 1));
+      target = phase >>> (FRACTION - LANE_FRACTION);
+      forced = 24'(phase);
+      force holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase = forced;
+      requested = 1'b0;
+      done = 1'b0;
+      waited = 0;
+
+      // Wait for the lane 0 sample that moves off the forced phase
+      while (!done && holmium_rdc_tb.half_move_zone == zone) begin
+        int position;
+        int move;
+        int error_forward;
+        int error_backward;
+        int error;
+        string direction;
+        @(negedge holmium_rdc_tb.clk);
+        carried = holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase_next[23:0];
+        if (holmium_rdc_tb.dut.u_core.u_timing.half_step) requested = 1'b1;
+        if (requested) waited++;
+
+        if (holmium_rdc_tb.dut.u_core.u_timing.u_nco.lane_valid[0]) begin
+          position = (int'(holmium_rdc_tb.dut.u_core.u_timing.u_nco.lane0_select) - 1) * (1 << LANE_FRACTION)
+                     + int'(holmium_rdc_tb.dut.u_core.u_timing.u_nco.lane0_fraction);
+          if (position != target) begin
+            done = 1'b1;
+            move = (position - target) <<< (FRACTION - LANE_FRACTION);
+            error_forward = move - half;
+            error_backward = move + half;
+            error = (error_forward < 0 ? -error_forward : error_forward)
+                    < (error_backward < 0 ? -error_backward : error_backward) ? error_forward : error_backward;
+            direction = move > 0 ? "forward" : "backward";
+            if ((error < 0 ? -error : error) < (TOLERANCE << (FRACTION - LANE_FRACTION))) begin
+              moved++;
+              $display("%0t half moves: zone %0d phase %s: moved %s, %s", $time, zone, samples(phase, FRACTION),
+                       samples(move, FRACTION), direction);
+            end else begin
+              short_count++;
+              if ((error < 0 ? -error : error) > worst) begin
+                worst = error < 0 ? -error : error;
+                worst_phase = phase;
+              end
+              $display("%0t ERROR half moves: zone %0d phase %s: moved %s, %s, %s samples from half a bit", $time,
+                       zone, samples(phase, FRACTION), samples(move, FRACTION), direction, samples(error, FRACTION));
+            end
+          end
+        end
+        if (!done && waited > MOVE_CYCLES) begin
+          done = 1'b1;
+          unmoved++;
+          $display("%0t ERROR half moves: zone %0d phase %s: no move within %0d cycles of the request", $time, zone,
+                   samples(phase, FRACTION), MOVE_CYCLES);
+        end
+
+        // Carry a kick that lands in a cycle without an input pair
+        if (!done && !holmium_rdc_tb.dut.u_core.u_timing.u_nco.capture_valid && carried !== forced) begin
+          @(posedge holmium_rdc_tb.clk);
+          forced = carried;
+          force holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase = forced;
+        end
+      end
+    end
+    release holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase;
+    lost = PHASES - moved - short_count - unmoved;
+    failures += short_count + unmoved + (lost > 0 ? 1 : 0);
+    sweeps++;
+    if (lost > 0)
+      $display("%0t ERROR half moves: zone %0d: the reads ended with %0d of %0d phases not reached", $time, zone, lost,
+               PHASES);
+    if (short_count > 0)
+      $display("HALF MOVES zone %0d: %0d of %0d phases moved by half a bit, %0d cut short (worst %s samples at phase %s), %0d without a move, %0d not reached",
+               zone, moved, PHASES, short_count, samples(worst, FRACTION), samples(worst_phase, FRACTION), unmoved, lost);
+    else
+      $display("HALF MOVES zone %0d: %0d of %0d phases moved by half a bit, 0 cut short, %0d without a move, %0d not reached",
+               zone, moved, PHASES, unmoved, lost);
+  endtask
+
+  initial begin
+    forever begin
+      wait (holmium_rdc_tb.half_move_zone >= 0);
+      sweep(holmium_rdc_tb.half_move_zone, holmium_rdc_tb.half_move_step);
+      wait (holmium_rdc_tb.half_move_zone < 0);
+    end
+  end
+
+  // Fail the run once at its end, so that every phase is reported first
+  // Only the acquire test sweeps, and every other test must leave the probe idle.
+  final begin
+    int expected;
+    expected = holmium_rdc_tb.test_name == "acquire" ? ZONES : 0;
+    if (failures == 0 && sweeps == expected) begin
+      if (expected > 0) $display("HALF MOVES PASS: %0d zone sweeps", sweeps);
+    end else begin
+      $display("HALF MOVES FAIL: %0d zone sweeps of %0d, %0d failures", sweeps, expected, failures);
+      $error("half moves: %0d zone sweeps of %0d, %0d failures", sweeps, expected, failures);
+    end
+  end
+
+endmodule
