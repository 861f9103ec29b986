--- a/rtl/rdc_loop_filter.sv
+++ b/rtl/rdc_loop_filter.sv
@@ -82,7 +82,7 @@
     assign half_size     = $signed({7'd0, half_step_size});
     assign half_forward  = half_pending ? half_size : '0;
     assign forward_step  = proportional + half_forward;
-    assign backward_step = proportional - half_size;
+    assign backward_step = proportional + half_size;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
