--- a/rtl/rdc_hangup_detector.sv
+++ b/rtl/rdc_hangup_detector.sv
@@ -150,7 +150,7 @@
             end
             // Keep the verdict of the last judged block
             if (!skip) begin
-                false_lock <= hangup;
+                false_lock <= 1'b1;
             end
         end else begin
             half_step <= 1'b0;
