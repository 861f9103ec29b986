--timescale 1ns/1ps
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/rdc_sync2.sv
rtl/rdc_reset_sync.sv
rtl/rdc_clock_gate.sv
rtl/rdc_sram_1p256x32.sv
rtl/rdc_sram_2p256x16.sv
rtl/rdc_sram_2p256x32.sv
rtl/rdc_spi_target.sv
rtl/rdc_registers.sv
rtl/rdc_sequencer.sv
rtl/rdc_zone_loader.sv
rtl/rdc_bist.sv
rtl/rdc_status_select.sv
rtl/rdc_host.sv
settle/unit/host_tb.sv
