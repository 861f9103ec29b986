// Baseline offset loop

module rdc_baseline (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst_n,
    input  logic        read_active,
    input  logic        baseline_enable,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    input  logic        word_valid,
    input  logic [15:0] word,
    output logic        sample_valid,
    output logic [7:0]  sample0,
    output logic [7:0]  sample1,
    output logic [7:0]  baseline_offset
);

    localparam logic [4:0] BASELINE_WORD = 5'd23;

    logic [3:0]         shift;
    logic [7:0]         initial_offset;
    logic               read_active_last;
    logic               restart;
    logic signed [13:0] estimate;
    logic signed [14:0] difference0;
    logic signed [14:0] difference1;
    logic signed [14:0] step0;
    logic signed [14:0] step1;
    logic signed [15:0] estimate_sum;
    logic signed [13:0] estimate_next;
    logic signed [8:0]  corrected0;
    logic signed [8:0]  corrected1;

    // Latch the zone's baseline word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift          <= 4'd8;
            initial_offset <= 8'd0;
        end else if (preset_valid && preset_index == BASELINE_WORD) begin
            shift          <= preset_data[3:0];
            initial_offset <= preset_data[15:8];
        end
    end

    // Restart at read start and on soft reset
    assign restart = ~soft_rst_n | (read_active & ~read_active_last);

    // Form the two sample errors
    assign difference0 = $signed({word[7:0], 6'b000000}) - estimate;
    assign difference1 = $signed({word[15:8], 6'b000000}) - estimate;
    assign step0       = difference0 >>> shift;
    assign step1       = difference1 >>> shift;
    assign estimate_sum = 16'(estimate) + 16'(step0) + 16'(step1);

    // Saturate the estimate
    always_comb begin
        if (estimate_sum > 16'sd8191) begin
            estimate_next = 14'sd8191;
        end else if (estimate_sum < -16'sd8192) begin
            estimate_next = -14'sd8192;
        end else begin
            estimate_next = estimate_sum[13:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_last <= 1'b0;
            estimate         <= '0;
        end else begin
            read_active_last <= read_active;
            if (restart) begin
                estimate <= $signed({initial_offset, 6'b000000});
            end else if (word_valid & read_active & baseline_enable) begin
                estimate <= estimate_next;
            end
        end
    end

    assign baseline_offset = estimate[13:6];

    // Subtract the integer part
    assign corrected0 = $signed({word[7], word[7:0]}) - $signed({estimate[13], estimate[13:6]});
    assign corrected1 = $signed({word[15], word[15:8]}) - $signed({estimate[13], estimate[13:6]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample0      <= '0;
            sample1      <= '0;
        end else if (!soft_rst_n) begin
            sample_valid <= 1'b0;
            sample0      <= '0;
            sample1      <= '0;
        end else begin
            sample_valid <= word_valid;
            if (word_valid) begin
                sample0 <= saturate(corrected0);
                sample1 <= saturate(corrected1);
            end
        end
    end

    function automatic logic [7:0] saturate(input logic signed [8:0] value);
        if (value > 9'sd127) begin
            return 8'h7f;
        end else if (value < -9'sd128) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

endmodule
