// Read-channel core

module rdc_core #(
    parameter int TAPS = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_gate,
    input  logic        adc_clk,
    input  logic [15:0] adc_data,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    output logic        dec_clk,
    output logic [7:0]  dec_data,
    output logic        dec_valid,
    output logic [7:0]  vga_gain,
    output logic        status
);

    // Clocks and resets
    logic adc_clk_muxed;
    logic spi_sclk_muxed;
    logic core_rst_n;
    logic capture_clk;
    logic timing_clk;
    logic equalizer_clk;
    logic detector_clk;
    logic bist_clk;

    // Host controls
    logic       read_active;
    logic       drain_active;
    logic       capture_enable;
    logic       datapath_reset_n;
    logic       capture_reset_n;
    logic       adapt_enable;
    logic       agc_enable;
    logic       baseline_enable;
    logic       timing_loop_enable;
    logic [4:0] unit_clock_enable;
    logic       status_bit;

    // Preset bus
    logic        preset_valid;
    logic [4:0]  preset_index;
    logic [31:0] preset_data;

    // Memory test bus
    logic       bist_select;
    logic       bist_write;
    logic       bist_read;
    logic [7:0] bist_address;
    logic       bist_pattern;
    logic [3:0] survivor_mismatch;
    logic [1:0] delay_mismatch;

    // Capture to timing
    logic       capture_valid;
    logic [7:0] capture_sample0;
    logic [7:0] capture_sample1;
    logic [7:0] gain_code;
    logic [7:0] baseline_offset;
    logic       fifo_overflow;
    logic       capture_busy;

    // Timing to equalizer
    logic [1:0]  timing_valid;
    logic [7:0]  timing_sample0;
    logic [7:0]  timing_sample1;
    logic [3:0]  timing_tag0;
    logic [3:0]  timing_tag1;
    logic [15:0] frequency_word;
    logic [3:0]  hangup_moves;
    logic        timing_busy;

    // Equalizer to timing
    logic [1:0] slicer_valid;
    logic [7:0] slicer_sample0;
    logic [7:0] slicer_sample1;
    logic [7:0] slicer_level0;
    logic [7:0] slicer_level1;
    logic [3:0] slicer_tag0;
    logic [3:0] slicer_tag1;

    // Equalizer and detector
    logic       pair_valid;
    logic [7:0] pair_sample0;
    logic [7:0] pair_sample1;
    logic       final_valid;
    logic [1:0] final_bits;
    logic [8:0] final_step;
    logic [3:0] tap_select;
    logic [7:0] tap_value;
    logic       equalizer_busy;
    logic       upstream_busy;
    logic       detector_drained;

    // Select test clocks
    rdc_clock_mux u_mux_adc_clk (
        .clk_func (adc_clk),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (adc_clk_muxed)
    );

    rdc_clock_mux u_mux_spi_sclk (
        .clk_func (spi_sclk),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (spi_sclk_muxed)
    );

    // Synchronize core reset
    rdc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Gate unit root clocks
    rdc_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (unit_clock_enable[0]),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    rdc_clock_gate u_gate_timing (
        .clk         (clk),
        .enable      (unit_clock_enable[1]),
        .test_enable (test_mode),
        .gated_clk   (timing_clk)
    );

    rdc_clock_gate u_gate_equalizer (
        .clk         (clk),
        .enable      (unit_clock_enable[2]),
        .test_enable (test_mode),
        .gated_clk   (equalizer_clk)
    );

    rdc_clock_gate u_gate_detector (
        .clk         (clk),
        .enable      (unit_clock_enable[3]),
        .test_enable (test_mode),
        .gated_clk   (detector_clk)
    );

    rdc_clock_gate u_gate_bist (
        .clk         (clk),
        .enable      (unit_clock_enable[4]),
        .test_enable (test_mode),
        .gated_clk   (bist_clk)
    );

    // Capture
    rdc_capture u_capture (
        .adc_clk         (adc_clk_muxed),
        .adc_rst_n_pad   (rst_n),
        .test_mode       (test_mode),
        .adc_data        (adc_data),
        .clk             (capture_clk),
        .rst_n           (core_rst_n),
        .soft_rst_n      (capture_reset_n),
        .read_active     (read_active),
        .capture_enable  (capture_enable),
        .agc_enable      (agc_enable),
        .baseline_enable (baseline_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .capture_valid   (capture_valid),
        .capture_sample0 (capture_sample0),
        .capture_sample1 (capture_sample1),
        .gain_code       (gain_code),
        .baseline_offset (baseline_offset),
        .fifo_overflow   (fifo_overflow),
        .capture_busy    (capture_busy)
    );

    // Timing recovery
    rdc_timing u_timing (
        .clk             (timing_clk),
        .rst_n           (core_rst_n),
        .soft_rst_n      (datapath_reset_n),
        .read_active     (read_active),
        .loop_enable     (timing_loop_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .capture_valid   (capture_valid),
        .capture_sample0 (capture_sample0),
        .capture_sample1 (capture_sample1),
        .timing_valid    (timing_valid),
        .timing_sample0  (timing_sample0),
        .timing_sample1  (timing_sample1),
        .timing_tag0     (timing_tag0),
        .timing_tag1     (timing_tag1),
        .slicer_valid    (slicer_valid),
        .slicer_sample0  (slicer_sample0),
        .slicer_sample1  (slicer_sample1),
        .slicer_level0   (slicer_level0),
        .slicer_level1   (slicer_level1),
        .slicer_tag0     (slicer_tag0),
        .slicer_tag1     (slicer_tag1),
        .frequency_word  (frequency_word),
        .hangup_moves    (hangup_moves),
        .timing_busy     (timing_busy)
    );

    // Equalizer
    rdc_equalizer #(
        .TAPS (TAPS)
    ) u_equalizer (
        .clk            (equalizer_clk),
        .rst_n          (core_rst_n),
        .soft_rst_n     (datapath_reset_n),
        .read_active    (read_active),
        .adapt_enable   (adapt_enable),
        .preset_valid   (preset_valid),
        .preset_index   (preset_index),
        .preset_data    (preset_data),
        .timing_valid   (timing_valid),
        .timing_sample0 (timing_sample0),
        .timing_sample1 (timing_sample1),
        .timing_tag0    (timing_tag0),
        .timing_tag1    (timing_tag1),
        .slicer_valid   (slicer_valid),
        .slicer_sample0 (slicer_sample0),
        .slicer_sample1 (slicer_sample1),
        .slicer_level0  (slicer_level0),
        .slicer_level1  (slicer_level1),
        .slicer_tag0    (slicer_tag0),
        .slicer_tag1    (slicer_tag1),
        .pair_valid     (pair_valid),
        .pair_sample0   (pair_sample0),
        .pair_sample1   (pair_sample1),
        .final_valid    (final_valid),
        .final_bits     (final_bits),
        .final_step     (final_step),
        .tap_select     (tap_select),
        .tap_value      (tap_value),
        .bist_select    (bist_select),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_pattern   (bist_pattern),
        .delay_mismatch (delay_mismatch),
        .equalizer_busy (equalizer_busy)
    );

    // Combine drain conditions
    assign upstream_busy = capture_busy | timing_busy | equalizer_busy;

    // Detector
    rdc_detector u_detector (
        .clk               (detector_clk),
        .clk_free          (clk),
        .rst_n             (core_rst_n),
        .soft_rst_n        (datapath_reset_n),
        .read_active       (read_active),
        .drain_active      (drain_active),
        .upstream_busy     (upstream_busy),
        .preset_valid      (preset_valid),
        .preset_index      (preset_index),
        .preset_data       (preset_data),
        .pair_valid        (pair_valid),
        .pair_sample0      (pair_sample0),
        .pair_sample1      (pair_sample1),
        .final_valid       (final_valid),
        .final_bits        (final_bits),
        .final_step        (final_step),
        .gain_code         (gain_code),
        .status_bit        (status_bit),
        .dec_clk           (dec_clk),
        .dec_data          (dec_data),
        .dec_valid         (dec_valid),
        .vga_gain          (vga_gain),
        .status            (status),
        .detector_drained  (detector_drained),
        .bist_select       (bist_select),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_pattern      (bist_pattern),
        .survivor_mismatch (survivor_mismatch)
    );

    // Host
    rdc_host u_host (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .bist_clk           (bist_clk),
        .test_mode          (test_mode),
        .spi_sclk           (spi_sclk_muxed),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_rst_n_pad      (rst_n),
        .spi_miso           (spi_miso),
        .read_gate          (read_gate),
        .read_active        (read_active),
        .drain_active       (drain_active),
        .capture_enable     (capture_enable),
        .datapath_reset_n   (datapath_reset_n),
        .capture_reset_n    (capture_reset_n),
        .adapt_enable       (adapt_enable),
        .agc_enable         (agc_enable),
        .baseline_enable    (baseline_enable),
        .timing_loop_enable (timing_loop_enable),
        .unit_clock_enable  (unit_clock_enable),
        .preset_valid       (preset_valid),
        .preset_index       (preset_index),
        .preset_data        (preset_data),
        .detector_drained   (detector_drained),
        .fifo_overflow      (fifo_overflow),
        .gain_code          (gain_code),
        .baseline_offset    (baseline_offset),
        .frequency_word     (frequency_word),
        .hangup_moves       (hangup_moves),
        .tap_select         (tap_select),
        .tap_value          (tap_value),
        .bist_select        (bist_select),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_pattern       (bist_pattern),
        .survivor_mismatch  (survivor_mismatch),
        .delay_mismatch     (delay_mismatch),
        .status_bit         (status_bit)
    );

    // Tie scan outputs until chains are stitched in layout
    assign scan_out = 4'b0000;

endmodule
