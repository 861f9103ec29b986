--timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/rdc_sync2.sv
rtl/rdc_reset_sync.sv
rtl/rdc_clock_gate.sv
rtl/rdc_adc_input.sv
rtl/rdc_async_fifo.sv
rtl/rdc_baseline.sv
rtl/rdc_agc.sv
rtl/rdc_capture.sv
tests/unit/capture_tb.sv
