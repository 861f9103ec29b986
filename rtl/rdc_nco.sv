// Timing NCO

module rdc_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        capture_valid,
    input  logic [23:0] step_nominal,
    input  logic [23:0] frequency,
    input  logic [23:0] kick,
    output logic [1:0]  lane_valid,
    output logic [1:0]  lane0_select,
    output logic [5:0]  lane0_fraction,
    output logic [1:0]  lane1_select,
    output logic [5:0]  lane1_fraction
);

    localparam int FRACTION = 22;
    localparam logic signed [26:0] ONE = 27'sd1 <<< FRACTION;
    localparam logic signed [26:0] TWO = 27'sd2 <<< FRACTION;

    logic signed [23:0] phase;
    logic        [23:0] step;

    logic signed [26:0] step_sum;
    logic signed [26:0] step_wide;
    logic signed [26:0] step_minus_two;
    logic signed [26:0] double_step_minus_two;
    logic signed [26:0] phase_wide;
    logic signed [26:0] kick_wide;
    logic signed [26:0] kicked;
    logic signed [26:0] after_one;
    logic signed [26:0] after_two;
    logic               under;
    logic               over;
    logic               second_valid;
    logic signed [26:0] first_position;
    logic signed [26:0] second_position;
    logic signed [26:0] phase_next;

    // Clamp the step to one to two input samples per bit
    assign step_sum = $signed({3'b000, step_nominal}) + $signed({{3{frequency[23]}}, frequency});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 24'(ONE);
        end else if (step_sum < ONE) begin
            step <= 24'(ONE);
        end else if (step_sum > TWO) begin
            step <= 24'(TWO);
        end else begin
            step <= step_sum[23:0];
        end
    end

    assign step_wide             = $signed({3'b000, step});
    assign step_minus_two        = step_wide - TWO;
    assign double_step_minus_two = (step_wide <<< 1) - TWO;

    // Apply the kick and step on by one and two bits
    // Positions count from the third-newest input sample, and the pair moves the origin by two.
    assign phase_wide = $signed({{3{phase[23]}}, phase});
    assign kick_wide  = $signed({{3{kick[23]}}, kick});
    assign kicked     = phase_wide + kick_wide;
    assign after_one  = phase_wide + kick_wide + step_minus_two;
    assign after_two  = phase_wide + kick_wide + double_step_minus_two;

    // Hold the first position in [-1, 2)
    // Then every input pair gives at least one sample and none falls before the interpolator window.
    assign under = kicked < -ONE;
    assign over  = kicked >= TWO;

    always_comb begin
        if (under) begin
            first_position  = -ONE;
            second_valid    = 1'b1;
            second_position = step_wide - ONE;
        end else if (over) begin
            first_position  = TWO - 27'sd1;
            second_valid    = 1'b0;
            second_position = TWO;
        end else begin
            first_position  = kicked;
            second_valid    = after_one < 0;
            second_position = after_one + TWO;
        end
    end

    // Advance by one input pair
    always_comb begin
        if (!capture_valid) begin
            phase_next = first_position;
        end else if (under) begin
            phase_next = double_step_minus_two - ONE;
        end else if (over) begin
            phase_next = step_wide - 27'sd1;
        end else if (second_valid) begin
            phase_next = after_two;
        end else begin
            phase_next = after_one;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (restart) begin
            phase <= '0;
        end else begin
            phase <= phase_next[23:0];
        end
    end

    // Register the lane positions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid     <= 2'b00;
            lane0_select   <= '0;
            lane0_fraction <= '0;
            lane1_select   <= '0;
            lane1_fraction <= '0;
        end else begin
            lane_valid     <= {capture_valid & ~restart & second_valid, capture_valid & ~restart};
            lane0_select   <= 2'(first_position[23:FRACTION] + 2'd1);
            lane0_fraction <= first_position[FRACTION-1 -: 6];
            lane1_select   <= 2'(second_position[23:FRACTION] + 2'd1);
            lane1_fraction <= second_position[FRACTION-1 -: 6];
        end
    end

endmodule
