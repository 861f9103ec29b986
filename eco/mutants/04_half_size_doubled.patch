--- a/rtl/rdc_loop_filter.sv
+++ b/rtl/rdc_loop_filter.sv
@@ -78,7 +78,7 @@
     // A pending half step is added after the clamp, and the NCO takes it back
     // instead where forward would leave the phase window. Both sums run
     // beside the clamp compare, to keep the adder off the compare's path.
-    assign half_size     = $signed({7'd0, half_step_size});
+    assign half_size     = $signed({6'd0, half_step_size, 1'b0});
     assign half_forward  = half_pending ? half_size : '0;
     assign forward_step  = proportional + half_forward;
     assign backward_step = proportional - half_size;
