--- a/rtl/rdc_loop_filter.sv
+++ b/rtl/rdc_loop_filter.sv
@@ -13,7 +13,9 @@
     input  logic               half_step,
     input  logic [22:0]        half_step_size,
     output logic signed [23:0] frequency,
-    output logic signed [23:0] kick,
+    output logic signed [24:0] kick,
+    output logic signed [24:0] kick_backward,
+    output logic               half_kick,
     output logic               kick_valid,
     output logic [3:0]         kick_tag
 );
@@ -31,14 +33,16 @@
     logic signed [29:0] integral;
     logic signed [29:0] frequency_sum;
     logic               half_pending;
-    logic signed [29:0] phase_step;
+    logic signed [29:0] half_size;
+    logic signed [29:0] half_forward;
+    logic signed [29:0] forward_step;
+    logic signed [29:0] backward_step;
 
     assign update = loop_active & error_valid;
     assign scaled = 30'(error) <<< ERROR_SHIFT;
     assign proportional  = scaled >>> proportional_shift;
     assign integral      = scaled >>> integral_shift;
     assign frequency_sum = 30'(frequency) + integral;
-    assign phase_step    = half_pending ? proportional + 30'($signed({1'b0, half_step_size})) : proportional;
 
     // Hold a half-bit step from the hang-up detector for the next update
     always_ff @(posedge clk or negedge rst_n) begin
@@ -70,18 +74,37 @@
         end
     end
 
-    // Clamp the phase kick to under one input sample
+    // Clamp the proportional kick to under one input sample
+    // A pending half step is added after the clamp, and kick_backward holds
+    // the same kick less the half step for the NCO to take where forward
+    // would leave its hold window. Both sums are formed beside the clamp
+    // compare, so no adder follows the compare.
+    assign half_size     = $signed({7'd0, half_step_size});
+    assign half_forward  = half_pending ? half_size : '0;
+    assign forward_step  = proportional + half_forward;
+    assign backward_step = proportional - half_size;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            kick <= '0;
+            kick          <= '0;
+            kick_backward <= '0;
+            half_kick     <= 1'b0;
         end else if (restart || !update) begin
-            kick <= '0;
-        end else if (phase_step > KICK_HIGH) begin
-            kick <= 24'(KICK_HIGH);
-        end else if (phase_step < KICK_LOW) begin
-            kick <= 24'(KICK_LOW);
+            kick          <= '0;
+            kick_backward <= '0;
+            half_kick     <= 1'b0;
         end else begin
-            kick <= phase_step[23:0];
+            half_kick <= half_pending;
+            if (proportional > KICK_HIGH) begin
+                kick          <= 25'(KICK_HIGH + half_forward);
+                kick_backward <= 25'(KICK_HIGH - half_size);
+            end else if (proportional < KICK_LOW) begin
+                kick          <= 25'(KICK_LOW + half_forward);
+                kick_backward <= 25'(KICK_LOW - half_size);
+            end else begin
+                kick          <= 25'(forward_step);
+                kick_backward <= 25'(backward_step);
+            end
         end
     end
 
--- a/rtl/rdc_nco.sv
+++ b/rtl/rdc_nco.sv
@@ -7,7 +7,9 @@
     input  logic        capture_valid,
     input  logic [23:0] step_nominal,
     input  logic [23:0] frequency,
-    input  logic [23:0] kick,
+    input  logic [24:0] kick,
+    input  logic [24:0] kick_backward,
+    input  logic        half_kick,
     output logic [1:0]  lane_valid,
     output logic [1:0]  lane0_select,
     output logic [5:0]  lane0_fraction,
@@ -28,6 +30,18 @@
     logic signed [26:0] double_step_minus_two;
     logic signed [26:0] phase_wide;
     logic signed [26:0] kick_wide;
+    logic signed [26:0] backward_wide;
+    logic signed [26:0] kicked_forward;
+    logic signed [26:0] kicked_backward;
+    logic signed [26:0] after_one_forward;
+    logic signed [26:0] after_one_backward;
+    logic signed [26:0] after_two_forward;
+    logic signed [26:0] after_two_backward;
+    logic               under_forward;
+    logic               under_backward;
+    logic               over_forward;
+    logic               over_backward;
+    logic               backward;
     logic signed [26:0] kicked;
     logic signed [26:0] after_one;
     logic signed [26:0] after_two;
@@ -59,16 +73,34 @@
 
     // Apply the kick and step on by one and two bits
     // Positions count from the third-newest input sample, and the pair moves the origin by two.
-    assign phase_wide = $signed({{3{phase[23]}}, phase});
-    assign kick_wide  = $signed({{3{kick[23]}}, kick});
-    assign kicked     = phase_wide + kick_wide;
-    assign after_one  = phase_wide + kick_wide + step_minus_two;
-    assign after_two  = phase_wide + kick_wide + double_step_minus_two;
+    assign phase_wide        = $signed({{3{phase[23]}}, phase});
+    assign kick_wide         = $signed({{2{kick[24]}}, kick});
+    assign kicked_forward    = phase_wide + kick_wide;
+    assign after_one_forward = phase_wide + kick_wide + step_minus_two;
+    assign after_two_forward = phase_wide + kick_wide + double_step_minus_two;
+
+    // Apply the kick with the half step taken back
+    assign backward_wide      = $signed({{2{kick_backward[24]}}, kick_backward});
+    assign kicked_backward    = phase_wide + backward_wide;
+    assign after_one_backward = phase_wide + backward_wide + step_minus_two;
+    assign after_two_backward = phase_wide + backward_wide + double_step_minus_two;
 
     // Hold the first position in [-1, 2)
     // Then every input pair gives at least one sample and none falls before the interpolator window.
-    assign under = kicked < -ONE;
-    assign over  = kicked >= TWO;
+    assign under_forward  = kicked_forward < -ONE;
+    assign over_forward   = kicked_forward >= TWO;
+    assign under_backward = kicked_backward < -ONE;
+    assign over_backward  = kicked_backward >= TWO;
+
+    // Take the half step back where forward reaches 2
+    // Both candidates are summed and compared side by side, because this
+    // update is a one-cycle recurrence with no room for a second adder.
+    assign backward  = half_kick & over_forward;
+    assign kicked    = backward ? kicked_backward : kicked_forward;
+    assign after_one = backward ? after_one_backward : after_one_forward;
+    assign after_two = backward ? after_two_backward : after_two_forward;
+    assign under     = backward ? under_backward : under_forward;
+    assign over      = backward ? over_backward : over_forward;
 
     always_comb begin
         if (under) begin
--- a/rtl/rdc_timing.sv
+++ b/rtl/rdc_timing.sv
@@ -51,7 +51,9 @@
     logic               error_valid;
     logic [3:0]         error_tag;
     logic signed [23:0] frequency;
-    logic signed [23:0] kick;
+    logic signed [24:0] kick;
+    logic signed [24:0] kick_backward;
+    logic               half_kick;
     logic               kick_valid;
     logic [3:0]         kick_tag;
     logic               half_step;
@@ -105,6 +107,8 @@
         .step_nominal   (step_nominal),
         .frequency      (frequency),
         .kick           (kick),
+        .kick_backward  (kick_backward),
+        .half_kick      (half_kick),
         .lane_valid     (lane_valid),
         .lane0_select   (lane0_select),
         .lane0_fraction (lane0_fraction),
@@ -179,6 +183,8 @@
         .half_step_size     (step_nominal[23:1]),
         .frequency          (frequency),
         .kick               (kick),
+        .kick_backward      (kick_backward),
+        .half_kick          (half_kick),
         .kick_valid         (kick_valid),
         .kick_tag           (kick_tag)
     );
