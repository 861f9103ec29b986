--- a/rtl/rdc_registers.sv
+++ b/rtl/rdc_registers.sv
@@ -294,7 +294,7 @@
             ADDRESS_GAIN:           read_value = {8'h00, gain_code};
             ADDRESS_BASELINE:       read_value = {8'h00, baseline_offset};
             ADDRESS_FREQUENCY:      read_value = frequency_word;
-            ADDRESS_HANGUP:         read_value = {11'h000, hangup_false_lock, hangup_moves};
+            ADDRESS_HANGUP:         read_value = {12'h000, hangup_moves};
             default: begin
                 if (read_target[6:4] == 3'b001 && read_target <= ADDRESS_TAP_LAST) begin
                     read_value = {{8{tap_value[7]}}, tap_value};
