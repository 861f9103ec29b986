--- a/tb/holmium_rdc_tb.sv
+++ b/tb/holmium_rdc_tb.sv
@@ -45,7 +45,7 @@
   localparam logic [15:0] DATAPATH_RESET = 16'h0002;
   localparam logic [15:0] CONTROL_MASK = 16'h0F3F;
 
-  localparam string CASES = "tests/cases/";
+  localparam string CASES = "build/holmium_rdc_eco/src/tests/cases/";
   localparam real ADC_PERIOD = 10.0;
   localparam real RESET_LOW = 100.0;
 
