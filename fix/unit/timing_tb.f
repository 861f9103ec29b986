--timescale 1ns/1ps
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/rdc_nco.sv
rtl/rdc_interpolator.sv
rtl/rdc_timing_detector.sv
rtl/rdc_hangup_detector.sv
rtl/rdc_loop_filter.sv
rtl/rdc_timing.sv
rtl/rdc_sram_2p256x16.sv
rtl/rdc_delay_line.sv
rtl/rdc_fir.sv
rtl/rdc_slicer.sv
rtl/rdc_pairing.sv
rtl/rdc_replica_filter.sv
rtl/rdc_lms.sv
rtl/rdc_equalizer.sv
fix/unit/timing_tb.sv
