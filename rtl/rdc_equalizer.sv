// Equalizer

module rdc_equalizer #(
    parameter int TAPS = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst_n,
    input  logic        read_active,
    input  logic        adapt_enable,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    input  logic [1:0]  timing_valid,
    input  logic [7:0]  timing_sample0,
    input  logic [7:0]  timing_sample1,
    input  logic [3:0]  timing_tag0,
    input  logic [3:0]  timing_tag1,
    output logic [1:0]  slicer_valid,
    output logic [7:0]  slicer_sample0,
    output logic [7:0]  slicer_sample1,
    output logic [7:0]  slicer_level0,
    output logic [7:0]  slicer_level1,
    output logic [3:0]  slicer_tag0,
    output logic [3:0]  slicer_tag1,
    output logic        pair_valid,
    output logic [7:0]  pair_sample0,
    output logic [7:0]  pair_sample1,
    input  logic        final_valid,
    input  logic [1:0]  final_bits,
    input  logic [8:0]  final_step,
    input  logic [3:0]  tap_select,
    output logic [7:0]  tap_value,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_pattern,
    output logic [1:0]  delay_mismatch,
    output logic        equalizer_busy
);

    localparam int SUM_WIDTH = 16 + $clog2(TAPS);
    localparam logic [4:0] WORD_LEVEL0 = 5'd11;

    logic [8:0][7:0]      levels;
    logic                 read_active_reg;
    logic                 restart;
    logic [TAPS-1:0][7:0] taps;

    logic [1:0] filtered_valid;
    logic [7:0] filtered_sample0;
    logic [7:0] filtered_sample1;
    logic [3:0] filtered_tag0;
    logic [3:0] filtered_tag1;
    logic       filter_busy;

    logic        input_pair_valid;
    logic [7:0]  input_pair_sample0;
    logic [7:0]  input_pair_sample1;
    logic        read_valid;
    logic [8:0]  read_address;
    logic        read_data_valid;
    logic [15:0] read_data;

    logic                        replica_busy;
    logic                        replica_start;
    logic [TAPS-1:0][7:0]        replica_window;
    logic                        replica_sum_valid;
    logic signed [SUM_WIDTH-1:0] replica_sum;

    // Working target levels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 9; i++) begin
                levels[i] <= 8'(24 * i - 96);
            end
        end else if (preset_valid) begin
            for (int i = 0; i < 9; i++) begin
                if (preset_index == WORD_LEVEL0 + 5'(i)) begin
                    levels[i] <= preset_data[7:0];
                end
            end
        end
    end

    // Restart at a read start or soft reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_reg <= 1'b0;
        end else begin
            read_active_reg <= read_active;
        end
    end

    assign restart = ~soft_rst_n | (read_active & ~read_active_reg);

    // FIR
    rdc_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .taps           (taps),
        .sample_valid   (timing_valid),
        .sample0        (timing_sample0),
        .sample1        (timing_sample1),
        .tag0           (timing_tag0),
        .tag1           (timing_tag1),
        .output_valid   (filtered_valid),
        .output_sample0 (filtered_sample0),
        .output_sample1 (filtered_sample1),
        .output_tag0    (filtered_tag0),
        .output_tag1    (filtered_tag1),
        .busy           (filter_busy)
    );

    // Slicer
    rdc_slicer u_slicer (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .levels         (levels),
        .sample_valid   (filtered_valid),
        .sample0        (filtered_sample0),
        .sample1        (filtered_sample1),
        .tag0           (filtered_tag0),
        .tag1           (filtered_tag1),
        .slicer_valid   (slicer_valid),
        .slicer_sample0 (slicer_sample0),
        .slicer_sample1 (slicer_sample1),
        .slicer_level0  (slicer_level0),
        .slicer_level1  (slicer_level1),
        .slicer_tag0    (slicer_tag0),
        .slicer_tag1    (slicer_tag1)
    );

    // Pairs for the detector
    rdc_pairing u_output_pairing (
        .clk          (clk),
        .rst_n        (rst_n),
        .restart      (restart),
        .sample_valid (slicer_valid),
        .sample0      (slicer_sample0),
        .sample1      (slicer_sample1),
        .pair_valid   (pair_valid),
        .pair_sample0 (pair_sample0),
        .pair_sample1 (pair_sample1)
    );

    // Pairs for the delay line, in the same grouping
    rdc_pairing u_input_pairing (
        .clk          (clk),
        .rst_n        (rst_n),
        .restart      (restart),
        .sample_valid (timing_valid),
        .sample0      (timing_sample0),
        .sample1      (timing_sample1),
        .pair_valid   (input_pair_valid),
        .pair_sample0 (input_pair_sample0),
        .pair_sample1 (input_pair_sample1)
    );

    // Delay line
    rdc_delay_line u_delay_line (
        .clk             (clk),
        .rst_n           (rst_n),
        .restart         (restart),
        .write_valid     (input_pair_valid),
        .write_data      ({input_pair_sample1, input_pair_sample0}),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .bist_select     (bist_select),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_pattern    (bist_pattern),
        .delay_mismatch  (delay_mismatch)
    );

    // Replica filter
    rdc_replica_filter #(
        .TAPS (TAPS)
    ) u_replica_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .restart   (restart),
        .taps      (taps),
        .push      (read_data_valid),
        .pair      (read_data),
        .start     (replica_start),
        .window    (replica_window),
        .busy      (replica_busy),
        .sum_valid (replica_sum_valid),
        .sum       (replica_sum)
    );

    // Tap adaptation
    rdc_lms #(
        .TAPS (TAPS)
    ) u_lms (
        .clk             (clk),
        .rst_n           (rst_n),
        .restart         (restart),
        .adapt_active    (read_active & adapt_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .levels          (levels),
        .final_valid     (final_valid),
        .final_bits      (final_bits),
        .final_step      (final_step),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_data_valid (read_data_valid),
        .replica_busy    (replica_busy),
        .start           (replica_start),
        .window          (replica_window),
        .sum_valid       (replica_sum_valid),
        .sum             (replica_sum),
        .taps            (taps)
    );

    // Tap readout
    always_comb begin
        tap_value = 8'h00;
        for (int i = 0; i < TAPS; i++) begin
            if (tap_select == 4'(i)) begin
                tap_value = taps[i];
            end
        end
    end

    assign equalizer_busy = filter_busy | (|slicer_valid) | pair_valid;

endmodule
