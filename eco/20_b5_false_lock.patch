--- a/rtl/rdc_core.sv
+++ b/rtl/rdc_core.sv
@@ -77,6 +77,7 @@
     logic [3:0]  timing_tag1;
     logic [15:0] frequency_word;
     logic [3:0]  hangup_moves;
+    logic        hangup_false_lock;
     logic        timing_busy;
 
     // Equalizer to timing
@@ -212,6 +213,7 @@
         .slicer_tag1     (slicer_tag1),
         .frequency_word  (frequency_word),
         .hangup_moves    (hangup_moves),
+        .hangup_false_lock (hangup_false_lock),
         .timing_busy     (timing_busy)
     );
 
@@ -324,6 +326,7 @@
         .baseline_offset    (baseline_offset),
         .frequency_word     (frequency_word),
         .hangup_moves       (hangup_moves),
+        .hangup_false_lock  (hangup_false_lock),
         .tap_select         (tap_select),
         .tap_value          (tap_value),
         .bist_select        (bist_select),
--- a/rtl/rdc_hangup_detector.sv
+++ b/rtl/rdc_hangup_detector.sv
@@ -12,7 +12,8 @@
     input  logic [7:0]  slicer_level0,
     input  logic [7:0]  slicer_level1,
     output logic        half_step,
-    output logic [3:0]  moves
+    output logic [3:0]  moves,
+    output logic        false_lock
 );
 
     localparam logic [4:0] LEVEL3_WORD = 5'd14;
@@ -127,6 +128,7 @@
             skip         <= 1'b0;
             half_step    <= 1'b0;
             moves        <= '0;
+            false_lock   <= 1'b0;
         end else if (restart) begin
             block_count  <= '0;
             middle_count <= '0;
@@ -135,6 +137,7 @@
             skip         <= 1'b0;
             half_step    <= 1'b0;
             moves        <= '0;
+            false_lock   <= 1'b0;
         end else if (block_done) begin
             block_count  <= '0;
             middle_count <= '0;
@@ -145,6 +148,10 @@
             if (hangup && !skip && moves != 4'hf) begin
                 moves <= moves + 4'd1;
             end
+            // Keep the verdict of the last judged block
+            if (!skip) begin
+                false_lock <= hangup;
+            end
         end else begin
             half_step <= 1'b0;
             if (testing) begin
--- a/rtl/rdc_host.sv
+++ b/rtl/rdc_host.sv
@@ -30,6 +30,7 @@
     input  logic [7:0]  baseline_offset,
     input  logic [15:0] frequency_word,
     input  logic [3:0]  hangup_moves,
+    input  logic        hangup_false_lock,
     output logic [3:0]  tap_select,
     input  logic [7:0]  tap_value,
     output logic        bist_select,
@@ -146,6 +147,7 @@
         .baseline_offset     (baseline_offset),
         .frequency_word      (frequency_word),
         .hangup_moves        (hangup_moves),
+        .hangup_false_lock   (hangup_false_lock),
         .tap_select          (tap_select),
         .tap_value           (tap_value),
         .memory_enable       (register_enable),
--- a/rtl/rdc_registers.sv
+++ b/rtl/rdc_registers.sv
@@ -37,6 +37,7 @@
     input  logic [7:0]  baseline_offset,
     input  logic [15:0] frequency_word,
     input  logic [3:0]  hangup_moves,
+    input  logic        hangup_false_lock,
     output logic [3:0]  tap_select,
     input  logic [7:0]  tap_value,
     output logic        memory_enable,
@@ -293,7 +294,7 @@
             ADDRESS_GAIN:           read_value = {8'h00, gain_code};
             ADDRESS_BASELINE:       read_value = {8'h00, baseline_offset};
             ADDRESS_FREQUENCY:      read_value = frequency_word;
-            ADDRESS_HANGUP:         read_value = {12'h000, hangup_moves};
+            ADDRESS_HANGUP:         read_value = {11'h000, hangup_false_lock, hangup_moves};
             default: begin
                 if (read_target[6:4] == 3'b001 && read_target <= ADDRESS_TAP_LAST) begin
                     read_value = {{8{tap_value[7]}}, tap_value};
--- a/rtl/rdc_timing.sv
+++ b/rtl/rdc_timing.sv
@@ -26,6 +26,7 @@
     input  logic [3:0]  slicer_tag1,
     output logic [15:0] frequency_word,
     output logic [3:0]  hangup_moves,
+    output logic        hangup_false_lock,
     output logic        timing_busy
 );
 
@@ -165,7 +166,8 @@
         .slicer_level0 (slicer_level0),
         .slicer_level1 (slicer_level1),
         .half_step     (half_step),
-        .moves         (hangup_moves)
+        .moves         (hangup_moves),
+        .false_lock    (hangup_false_lock)
     );
 
     // Loop filter
