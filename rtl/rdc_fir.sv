// Two-lane equalizer FIR

module rdc_fir #(
    parameter int TAPS = 7
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 restart,
    input  logic [TAPS-1:0][7:0] taps,
    input  logic [1:0]           sample_valid,
    input  logic [7:0]           sample0,
    input  logic [7:0]           sample1,
    input  logic [3:0]           tag0,
    input  logic [3:0]           tag1,
    output logic [1:0]           output_valid,
    output logic [7:0]           output_sample0,
    output logic [7:0]           output_sample1,
    output logic [3:0]           output_tag0,
    output logic [3:0]           output_tag1,
    output logic                 busy
);

    localparam int HISTORY = TAPS - 1;
    localparam int SUM_WIDTH = 16 + $clog2(TAPS);

    logic [HISTORY-1:0][7:0] history;
    logic [1:0][3:0]         history_tag;

    logic [TAPS-1:0][7:0] window0;
    logic [TAPS-1:0][7:0] window1;

    logic [1:0]                  product_valid;
    logic [TAPS-1:0][15:0]       product0;
    logic [TAPS-1:0][15:0]       product1;
    logic [3:0]                  product_tag0;
    logic [3:0]                  product_tag1;

    logic signed [SUM_WIDTH-1:0] sum0;
    logic signed [SUM_WIDTH-1:0] sum1;

    // Form the lane windows
    // Lane 0 ends at sample 0 and lane 1 at sample 1; history[0] is the newest held sample.
    always_comb begin
        window0[TAPS-1] = sample0;
        window1[TAPS-1] = sample1;
        window1[TAPS-2] = sample0;
        for (int i = 0; i < TAPS - 1; i++) begin
            window0[i] = history[TAPS-2-i];
        end
        for (int i = 0; i < TAPS - 2; i++) begin
            window1[i] = history[TAPS-3-i];
        end
    end

    // Shift the history by the number of new samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history     <= '0;
            history_tag <= '0;
        end else if (restart) begin
            history     <= '0;
            history_tag <= '0;
        end else if (sample_valid[1]) begin
            history     <= {history[HISTORY-3:0], sample0, sample1};
            history_tag <= {tag0, tag1};
        end else if (sample_valid[0]) begin
            history     <= {history[HISTORY-2:0], sample0};
            history_tag <= {history_tag[0], tag0};
        end
    end

    // Products
    // The centre sample sits two places behind the newest, and its tag travels with the lane.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 2'b00;
            product0      <= '0;
            product1      <= '0;
            product_tag0  <= '0;
            product_tag1  <= '0;
        end else begin
            product_valid <= restart ? 2'b00 : sample_valid;
            for (int i = 0; i < TAPS; i++) begin
                product0[i] <= 16'($signed(taps[i]) * $signed(window0[i]));
                product1[i] <= 16'($signed(taps[i]) * $signed(window1[i]));
            end
            product_tag0 <= history_tag[1];
            product_tag1 <= history_tag[0];
        end
    end

    // Sum
    always_comb begin
        sum0 = '0;
        sum1 = '0;
        for (int i = 0; i < TAPS; i++) begin
            sum0 = sum0 + SUM_WIDTH'($signed(product0[i]));
            sum1 = sum1 + SUM_WIDTH'($signed(product1[i]));
        end
    end

    // Scale, saturate and register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid   <= 2'b00;
            output_sample0 <= '0;
            output_sample1 <= '0;
            output_tag0    <= '0;
            output_tag1    <= '0;
        end else begin
            output_valid   <= restart ? 2'b00 : product_valid;
            output_sample0 <= saturate(sum0 >>> 6);
            output_sample1 <= saturate(sum1 >>> 6);
            output_tag0    <= product_tag0;
            output_tag1    <= product_tag1;
        end
    end

    assign busy = |{product_valid, output_valid};

    function automatic logic [7:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
        if (value > SUM_WIDTH'(127)) begin
            return 8'h7f;
        end else if (value < -SUM_WIDTH'(128)) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

endmodule
