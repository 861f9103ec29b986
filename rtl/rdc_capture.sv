// ADC capture

module rdc_capture #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic        adc_clk,
    input  logic        adc_rst_n_pad,
    input  logic        test_mode,
    input  logic [15:0] adc_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst_n,
    input  logic        read_active,
    input  logic        capture_enable,
    input  logic        agc_enable,
    input  logic        baseline_enable,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    output logic        capture_valid,
    output logic [7:0]  capture_sample0,
    output logic [7:0]  capture_sample1,
    output logic [7:0]  gain_code,
    output logic [7:0]  baseline_offset,
    output logic        fifo_overflow,
    output logic        capture_busy
);

    logic        adc_rst_n;
    logic        adc_gated_clk;
    logic        gate_enable;
    logic        write_clear;
    logic        write_valid;
    logic [15:0] write_data;
    logic        word_valid;
    logic [15:0] word;
    logic        fifo_busy;

    // Synchronize the ADC reset and gate the ADC clock
    rdc_reset_sync u_adc_reset_sync (
        .clk       (adc_clk),
        .rst_n_in  (adc_rst_n_pad),
        .test_mode (test_mode),
        .rst_n_out (adc_rst_n)
    );

    rdc_clock_gate u_gate_adc (
        .clk         (adc_clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (adc_gated_clk)
    );

    rdc_adc_input u_adc_input (
        .adc_clk        (adc_clk),
        .adc_gated_clk  (adc_gated_clk),
        .adc_rst_n      (adc_rst_n),
        .capture_enable (capture_enable),
        .soft_rst_n     (soft_rst_n),
        .adc_data       (adc_data),
        .gate_enable    (gate_enable),
        .write_clear    (write_clear),
        .write_valid    (write_valid),
        .write_data     (write_data)
    );

    // Cross into the core clock
    rdc_async_fifo #(
        .DEPTH (FIFO_DEPTH),
        .WIDTH (16)
    ) u_fifo (
        .write_clk   (adc_gated_clk),
        .write_rst_n (adc_rst_n),
        .write_clear (write_clear),
        .write_valid (write_valid),
        .write_data  (write_data),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .read_clear  (~soft_rst_n),
        .read_drain  (~read_active),
        .read_valid  (word_valid),
        .read_data   (word),
        .read_busy   (fifo_busy),
        .overflow    (fifo_overflow)
    );

    // Run the baseline and gain loops
    rdc_baseline u_baseline (
        .clk             (clk),
        .rst_n           (rst_n),
        .soft_rst_n      (soft_rst_n),
        .read_active     (read_active),
        .baseline_enable (baseline_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .word_valid      (word_valid),
        .word            (word),
        .sample_valid    (capture_valid),
        .sample0         (capture_sample0),
        .sample1         (capture_sample1),
        .baseline_offset (baseline_offset)
    );

    rdc_agc u_agc (
        .clk          (clk),
        .rst_n        (rst_n),
        .soft_rst_n   (soft_rst_n),
        .read_active  (read_active),
        .agc_enable   (agc_enable),
        .preset_valid (preset_valid),
        .preset_index (preset_index),
        .preset_data  (preset_data),
        .sample_valid (capture_valid),
        .sample0      (capture_sample0),
        .sample1      (capture_sample1),
        .gain_code    (gain_code)
    );

    assign capture_busy = fifo_busy | capture_valid;

endmodule
