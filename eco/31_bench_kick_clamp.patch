--- a/tb/holmium_rdc_tb.sv
+++ b/tb/holmium_rdc_tb.sv
@@ -1497,6 +1497,17 @@
     read_sector("sector", 2.0);
     check_bits(preamble + 64, 0, "read after an overflow");
     expect_status(FIFO_OVERFLOW, 1'b0, "clean read after an overflow");
+
+    // Kicks and the frequency word at their clamps
+    // With both loop shifts at 0 the proportional kick clamps to under one input sample and the
+    // frequency word saturates. The NCO must still give one or two bit samples for every input pair,
+    // so the read drains to IDLE with no ADC word dropped.
+    write_register(PRESET_DATA_HI, 16'h0000);
+    write_register(WORK0 + 7'd21, 16'h0000);
+    note("read with both timing loop shifts at 0");
+    read_sector("sector", 2.0);
+    expect_status(FIFO_OVERFLOW, 1'b0, "read with the timing loop at its clamps");
+    configure_working(15);
   endtask
 
   // With a constant equalizer input every adapted tap sees the same sample,
