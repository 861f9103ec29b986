// Timing recovery

module rdc_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst_n,
    input  logic        read_active,
    input  logic        loop_enable,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    input  logic        capture_valid,
    input  logic [7:0]  capture_sample0,
    input  logic [7:0]  capture_sample1,
    output logic [1:0]  timing_valid,
    output logic [7:0]  timing_sample0,
    output logic [7:0]  timing_sample1,
    output logic [3:0]  timing_tag0,
    output logic [3:0]  timing_tag1,
    input  logic [1:0]  slicer_valid,
    input  logic [7:0]  slicer_sample0,
    input  logic [7:0]  slicer_sample1,
    input  logic [7:0]  slicer_level0,
    input  logic [7:0]  slicer_level1,
    input  logic [3:0]  slicer_tag0,
    input  logic [3:0]  slicer_tag1,
    output logic [15:0] frequency_word,
    output logic [3:0]  hangup_moves,
    output logic        timing_busy
);

    localparam logic [4:0] WORD_STEP  = 5'd20;
    localparam logic [4:0] WORD_GAINS = 5'd21;
    localparam int LOOP_LIMIT = 10;

    logic [23:0] step_nominal;
    logic [4:0]  proportional_shift;
    logic [4:0]  integral_shift;

    logic        read_active_reg;
    logic        restart;
    logic [3:0]  cycle_count;

    logic [1:0]  lane_valid;
    logic [1:0]  lane0_select;
    logic [5:0]  lane0_fraction;
    logic [1:0]  lane1_select;
    logic [5:0]  lane1_fraction;

    logic signed [17:0] error;
    logic               error_valid;
    logic [3:0]         error_tag;
    logic signed [23:0] frequency;
    logic signed [23:0] kick;
    logic               kick_valid;
    logic [3:0]         kick_tag;
    logic               half_step;

    // Working registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_nominal       <= 24'h435e51;
            proportional_shift <= 5'd7;
            integral_shift     <= 5'd15;
        end else if (preset_valid) begin
            if (preset_index == WORD_STEP) begin
                step_nominal <= preset_data[23:0];
            end
            if (preset_index == WORD_GAINS) begin
                proportional_shift <= preset_data[4:0];
                integral_shift     <= preset_data[12:8];
            end
        end
    end

    // Restart the loop at a read start or soft reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_reg <= 1'b0;
        end else begin
            read_active_reg <= read_active;
        end
    end

    assign restart = ~soft_rst_n | (read_active & ~read_active_reg);

    // Count cycles for the sample tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 4'd1;
        end
    end

    assign timing_tag0 = cycle_count;
    assign timing_tag1 = cycle_count;

    // NCO
    rdc_nco u_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .capture_valid  (capture_valid),
        .step_nominal   (step_nominal),
        .frequency      (frequency),
        .kick           (kick),
        .lane_valid     (lane_valid),
        .lane0_select   (lane0_select),
        .lane0_fraction (lane0_fraction),
        .lane1_select   (lane1_select),
        .lane1_fraction (lane1_fraction)
    );

    // Interpolator
    rdc_interpolator u_interpolator (
        .clk             (clk),
        .rst_n           (rst_n),
        .restart         (restart),
        .capture_valid   (capture_valid),
        .capture_sample0 (capture_sample0),
        .capture_sample1 (capture_sample1),
        .lane_valid      (lane_valid),
        .lane0_select    (lane0_select),
        .lane0_fraction  (lane0_fraction),
        .lane1_select    (lane1_select),
        .lane1_fraction  (lane1_fraction),
        .sample_valid    (timing_valid),
        .sample0         (timing_sample0),
        .sample1         (timing_sample1),
        .busy            (timing_busy)
    );

    // Timing detector
    rdc_timing_detector u_detector (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .slicer_valid   (slicer_valid),
        .slicer_sample0 (slicer_sample0),
        .slicer_sample1 (slicer_sample1),
        .slicer_level0  (slicer_level0),
        .slicer_level1  (slicer_level1),
        .slicer_tag0    (slicer_tag0),
        .slicer_tag1    (slicer_tag1),
        .error          (error),
        .error_valid    (error_valid),
        .error_tag      (error_tag)
    );

    // Hang-up detector
    rdc_hangup_detector u_hangup (
        .clk           (clk),
        .rst_n         (rst_n),
        .restart       (restart),
        .loop_active   (read_active & loop_enable),
        .preset_valid  (preset_valid),
        .preset_index  (preset_index),
        .preset_data   (preset_data),
        .slicer_valid  (slicer_valid),
        .slicer_level0 (slicer_level0),
        .slicer_level1 (slicer_level1),
        .half_step     (half_step),
        .moves         (hangup_moves)
    );

    // Loop filter
    rdc_loop_filter u_loop_filter (
        .clk                (clk),
        .rst_n              (rst_n),
        .restart            (restart),
        .loop_active        (read_active & loop_enable),
        .proportional_shift (proportional_shift),
        .integral_shift     (integral_shift),
        .error              (error),
        .error_valid        (error_valid),
        .error_tag          (error_tag),
        .half_step          (half_step),
        .half_step_size     (step_nominal[23:1]),
        .frequency          (frequency),
        .kick               (kick),
        .kick_valid         (kick_valid),
        .kick_tag           (kick_tag)
    );

    assign frequency_word = frequency[23:8];

    // Check the loop latency
    // The tag is the cycle count while the sample sat in the interpolator output register, and the
    // NCO takes the kick at the end of this cycle, so the edges in between are the count difference plus one.
    // The check starts one edge after reset is seen released, so a random power-up state is not judged.
    loop_latency : assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) && kick_valid |-> 5'(4'(cycle_count - kick_tag)) + 5'd1 <= 5'(LOOP_LIMIT));

endmodule
