tb/rdc_tb_spi.sv
tb/rdc_tb_adc.sv
tb/rdc_tb_monitor.sv
tb/holmium_rdc_tb.sv
