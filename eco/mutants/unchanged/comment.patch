--- a/rtl/rdc_hangup_detector.sv
+++ b/rtl/rdc_hangup_detector.sv
@@ -148,7 +148,7 @@
             if (hangup && !skip && moves != 4'hf) begin
                 moves <= moves + 4'd1;
             end
-            // Keep the verdict of the last judged block
+            // Keep the last judged block's verdict
             if (!skip) begin
                 false_lock <= hangup;
             end
