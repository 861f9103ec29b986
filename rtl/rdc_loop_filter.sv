// Timing loop filter

module rdc_loop_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               restart,
    input  logic               loop_active,
    input  logic [4:0]         proportional_shift,
    input  logic [4:0]         integral_shift,
    input  logic signed [17:0] error,
    input  logic               error_valid,
    input  logic [3:0]         error_tag,
    input  logic               half_step,
    input  logic [22:0]        half_step_size,
    output logic signed [23:0] frequency,
    output logic signed [23:0] kick,
    output logic               kick_valid,
    output logic [3:0]         kick_tag
);

    // Error in NCO step units (22 fraction bits) is the detector output times 2^12
    localparam int ERROR_SHIFT = 12;
    localparam logic signed [29:0] KICK_HIGH = 30'sd4194303;
    localparam logic signed [29:0] KICK_LOW  = -30'sd4194304;
    localparam logic signed [29:0] FREQUENCY_HIGH = 30'sd8388607;
    localparam logic signed [29:0] FREQUENCY_LOW  = -30'sd8388608;

    logic               update;
    logic signed [29:0] scaled;
    logic signed [29:0] proportional;
    logic signed [29:0] integral;
    logic signed [29:0] frequency_sum;
    logic               half_pending;
    logic signed [29:0] phase_step;

    assign update = loop_active & error_valid;
    assign scaled = 30'(error) <<< ERROR_SHIFT;
    assign proportional  = scaled >>> proportional_shift;
    assign integral      = scaled >>> integral_shift;
    assign frequency_sum = 30'(frequency) + integral;
    assign phase_step    = half_pending ? proportional + 30'($signed({1'b0, half_step_size})) : proportional;

    // Hold a half-bit step from the hang-up detector for the next update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_pending <= 1'b0;
        end else if (restart) begin
            half_pending <= 1'b0;
        end else if (half_step) begin
            half_pending <= 1'b1;
        end else if (update) begin
            half_pending <= 1'b0;
        end
    end

    // Integrate the frequency with saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
        end else if (restart) begin
            frequency <= '0;
        end else if (update) begin
            if (frequency_sum > FREQUENCY_HIGH) begin
                frequency <= 24'(FREQUENCY_HIGH);
            end else if (frequency_sum < FREQUENCY_LOW) begin
                frequency <= 24'(FREQUENCY_LOW);
            end else begin
                frequency <= frequency_sum[23:0];
            end
        end
    end

    // Clamp the phase kick to under one input sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kick <= '0;
        end else if (restart || !update) begin
            kick <= '0;
        end else if (phase_step > KICK_HIGH) begin
            kick <= 24'(KICK_HIGH);
        end else if (phase_step < KICK_LOW) begin
            kick <= 24'(KICK_LOW);
        end else begin
            kick <= phase_step[23:0];
        end
    end

    // Carry the sample tag to the NCO update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kick_valid <= 1'b0;
            kick_tag   <= '0;
        end else begin
            kick_valid <= ~restart & error_valid;
            kick_tag   <= error_tag;
        end
    end

endmodule
