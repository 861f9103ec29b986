--- a/rtl/rdc_hangup_detector.sv
+++ b/rtl/rdc_hangup_detector.sv
@@ -149,7 +149,7 @@
                 moves <= moves + 4'd1;
             end
             // Keep the verdict of the last judged block
-            if (!skip) begin
+            if (skip) begin
                 false_lock <= hangup;
             end
         end else begin
