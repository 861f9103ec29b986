--- a/rtl/rdc_hangup_detector.sv
+++ b/rtl/rdc_hangup_detector.sv
@@ -128,7 +128,6 @@
             skip         <= 1'b0;
             half_step    <= 1'b0;
             moves        <= '0;
-            false_lock   <= 1'b0;
         end else if (restart) begin
             block_count  <= '0;
             middle_count <= '0;
