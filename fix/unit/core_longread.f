--timescale 1ns/1ps
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/rdc_detector_pkg.sv
rtl/rdc_acs.sv
rtl/rdc_adc_input.sv
rtl/rdc_agc.sv
rtl/rdc_async_fifo.sv
rtl/rdc_baseline.sv
rtl/rdc_best_state.sv
rtl/rdc_bist.sv
rtl/rdc_branch_metrics.sv
rtl/rdc_capture.sv
rtl/rdc_clock_gate.sv
rtl/rdc_clock_mux.sv
rtl/rdc_core.sv
rtl/rdc_delay_line.sv
rtl/rdc_detector.sv
rtl/rdc_detector_control.sv
rtl/rdc_equalizer.sv
rtl/rdc_fir.sv
rtl/rdc_forward.sv
rtl/rdc_hangup_detector.sv
rtl/rdc_host.sv
rtl/rdc_interpolator.sv
rtl/rdc_lms.sv
rtl/rdc_loop_filter.sv
rtl/rdc_nco.sv
rtl/rdc_packer.sv
rtl/rdc_pairing.sv
rtl/rdc_registers.sv
rtl/rdc_reorder.sv
rtl/rdc_replica_filter.sv
rtl/rdc_reset_sync.sv
rtl/rdc_sequencer.sv
rtl/rdc_slicer.sv
rtl/rdc_spi_target.sv
rtl/rdc_sram_1p256x32.sv
rtl/rdc_sram_2p256x16.sv
rtl/rdc_sram_2p256x32.sv
rtl/rdc_status_select.sv
rtl/rdc_survivor_write.sv
rtl/rdc_sync2.sv
rtl/rdc_timing.sv
rtl/rdc_timing_detector.sv
rtl/rdc_traceback.sv
rtl/rdc_zone_loader.sv
tb/rdc_tb_spi.sv
tb/rdc_tb_adc.sv
tb/rdc_tb_monitor.sv
