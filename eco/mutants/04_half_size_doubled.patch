--- a/rtl/rdc_loop_filter.sv
+++ b/rtl/rdc_loop_filter.sv
@@ -79,7 +79,7 @@
     // the same kick less the half step for the NCO to take where forward
     // would leave its hold window. Both sums are formed beside the clamp
     // compare, so no adder follows the compare.
-    assign half_size     = $signed({7'd0, half_step_size});
+    assign half_size     = $signed({6'd0, half_step_size, 1'b0});
     assign half_forward  = half_pending ? half_size : '0;
     assign forward_step  = proportional + half_forward;
     assign backward_step = proportional - half_size;
