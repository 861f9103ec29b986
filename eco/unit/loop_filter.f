--timescale 1ns/1ps
rtl/rdc_loop_filter.sv
eco/unit/loop_filter_tb.sv
