+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/rdc_detector_pkg.sv
rtl/rdc_sram_2p256x32.sv
rtl/rdc_branch_metrics.sv
rtl/rdc_acs.sv
rtl/rdc_best_state.sv
rtl/rdc_survivor_write.sv
rtl/rdc_traceback.sv
rtl/rdc_reorder.sv
rtl/rdc_packer.sv
rtl/rdc_forward.sv
rtl/rdc_detector_control.sv
rtl/rdc_detector.sv
tests/unit/detector_tb.sv
