// Two-lane cubic interpolator

module rdc_interpolator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       capture_valid,
    input  logic [7:0] capture_sample0,
    input  logic [7:0] capture_sample1,
    input  logic [1:0] lane_valid,
    input  logic [1:0] lane0_select,
    input  logic [5:0] lane0_fraction,
    input  logic [1:0] lane1_select,
    input  logic [5:0] lane1_fraction,
    output logic [1:0] sample_valid,
    output logic [7:0] sample0,
    output logic [7:0] sample1,
    output logic       busy
);

    // Lagrange weights in 1/128 for 64 fractional positions
    // The outer weights are never positive and are stored as magnitudes. The weight of the
    // near point is what the other three leave of 128, so every row sums to exactly one.
    function automatic int weight(input int point, input int position);
        int numerator;
        int denominator;
        int magnitude;
        int rounded;
        case (point)
            0: begin
                numerator   = position * (position - 64) * (position - 128);
                denominator = 12288;
            end
            2: begin
                numerator   = -(position + 64) * position * (position - 128);
                denominator = 4096;
            end
            default: begin
                numerator   = -(position + 64) * position * (position - 64);
                denominator = 12288;
            end
        endcase
        magnitude = (numerator < 0) ? -numerator : numerator;
        rounded   = (magnitude + denominator / 2) / denominator;
        return (numerator < 0) ? -rounded : rounded;
    endfunction

    function automatic logic [4*64-1:0] outer_table(input int point);
        logic [4*64-1:0] table_bits;
        for (int position = 0; position < 64; position++) begin
            table_bits[4*position +: 4] = 4'(weight(point, position));
        end
        return table_bits;
    endfunction

    function automatic logic [8*64-1:0] inner_table(input int point);
        logic [8*64-1:0] table_bits;
        int value;
        for (int position = 0; position < 64; position++) begin
            if (point == 1) begin
                value = 128 - weight(2, position) + weight(0, position) + weight(3, position);
            end else begin
                value = weight(2, position);
            end
            table_bits[8*position +: 8] = 8'(value);
        end
        return table_bits;
    endfunction

    localparam logic [4*64-1:0] WEIGHT_EARLY = outer_table(0);
    localparam logic [8*64-1:0] WEIGHT_NEAR  = inner_table(1);
    localparam logic [8*64-1:0] WEIGHT_FAR   = inner_table(2);
    localparam logic [4*64-1:0] WEIGHT_LATE  = outer_table(3);

    logic [5:0][7:0] window;

    logic [1:0]      point_valid;
    logic [3:0][7:0] point0;
    logic [3:0][7:0] point1;
    logic [1:0][3:0] early_weight;
    logic [1:0][7:0] near_weight;
    logic [1:0][7:0] far_weight;
    logic [1:0][3:0] late_weight;

    logic [1:0]         product_valid;
    logic signed [11:0] early_product [2];
    logic signed [15:0] near_product [2];
    logic signed [15:0] far_product [2];
    logic signed [11:0] late_product [2];

    logic signed [17:0] total [2];
    logic signed [17:0] rounded [2];
    logic        [7:0]  result [2];

    // Shift in each input pair
    // Window holds input samples 2m-4 .. 2m+1 after pair m.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else if (restart) begin
            window <= '0;
        end else if (capture_valid) begin
            window <= {capture_sample1, capture_sample0, window[5:2]};
        end
    end

    // Pick four points and look up the weights
    function automatic logic [3:0][7:0] pick(input logic [5:0][7:0] samples, input logic [1:0] select);
        case (select)
            2'd0:    return samples[3:0];
            2'd1:    return samples[4:1];
            default: return samples[5:2];
        endcase
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid  <= 2'b00;
            point0       <= '0;
            point1       <= '0;
            early_weight <= '0;
            near_weight  <= '0;
            far_weight   <= '0;
            late_weight  <= '0;
        end else begin
            point_valid     <= restart ? 2'b00 : lane_valid;
            point0          <= pick(window, lane0_select);
            point1          <= pick(window, lane1_select);
            early_weight[0] <= WEIGHT_EARLY[4*lane0_fraction +: 4];
            near_weight[0]  <= WEIGHT_NEAR[8*lane0_fraction +: 8];
            far_weight[0]   <= WEIGHT_FAR[8*lane0_fraction +: 8];
            late_weight[0]  <= WEIGHT_LATE[4*lane0_fraction +: 4];
            early_weight[1] <= WEIGHT_EARLY[4*lane1_fraction +: 4];
            near_weight[1]  <= WEIGHT_NEAR[8*lane1_fraction +: 8];
            far_weight[1]   <= WEIGHT_FAR[8*lane1_fraction +: 8];
            late_weight[1]  <= WEIGHT_LATE[4*lane1_fraction +: 4];
        end
    end

    // Multiply points by weights
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 2'b00;
            for (int lane = 0; lane < 2; lane++) begin
                early_product[lane] <= '0;
                near_product[lane]  <= '0;
                far_product[lane]   <= '0;
                late_product[lane]  <= '0;
            end
        end else begin
            product_valid <= restart ? 2'b00 : point_valid;
            early_product[0] <= 12'($signed(point0[0]) * $signed({1'b0, early_weight[0]}));
            near_product[0]  <= 16'($signed(point0[1]) * $signed({1'b0, near_weight[0]}));
            far_product[0]   <= 16'($signed(point0[2]) * $signed({1'b0, far_weight[0]}));
            late_product[0]  <= 12'($signed(point0[3]) * $signed({1'b0, late_weight[0]}));
            early_product[1] <= 12'($signed(point1[0]) * $signed({1'b0, early_weight[1]}));
            near_product[1]  <= 16'($signed(point1[1]) * $signed({1'b0, near_weight[1]}));
            far_product[1]   <= 16'($signed(point1[2]) * $signed({1'b0, far_weight[1]}));
            late_product[1]  <= 12'($signed(point1[3]) * $signed({1'b0, late_weight[1]}));
        end
    end

    // Sum, round and saturate
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            total[lane] = 18'(near_product[lane]) + 18'(far_product[lane])
                        - 18'(early_product[lane]) - 18'(late_product[lane]);
            rounded[lane] = (total[lane] + 18'sd64) >>> 7;
            if (rounded[lane] > 18'sd127) begin
                result[lane] = 8'h7f;
            end else if (rounded[lane] < -18'sd128) begin
                result[lane] = 8'h80;
            end else begin
                result[lane] = rounded[lane][7:0];
            end
        end
    end

    // Interpolator output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 2'b00;
            sample0      <= '0;
            sample1      <= '0;
        end else begin
            sample_valid <= restart ? 2'b00 : product_valid;
            sample0      <= result[0];
            sample1      <= result[1];
        end
    end

    assign busy = |{lane_valid, point_valid, product_valid, sample_valid};

endmodule
