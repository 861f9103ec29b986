// Mueller-Muller timing detector

module rdc_timing_detector (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               restart,
    input  logic [1:0]         slicer_valid,
    input  logic [7:0]         slicer_sample0,
    input  logic [7:0]         slicer_sample1,
    input  logic [7:0]         slicer_level0,
    input  logic [7:0]         slicer_level1,
    input  logic [3:0]         slicer_tag0,
    input  logic [3:0]         slicer_tag1,
    output logic signed [17:0] error,
    output logic               error_valid,
    output logic [3:0]         error_tag
);

    logic signed [7:0] previous_sample;
    logic signed [7:0] previous_level;
    logic        [1:0] seen;

    logic               active;
    logic signed [8:0]  level_difference;
    logic signed [8:0]  sample_difference;
    logic signed [16:0] sample_product;
    logic signed [16:0] level_product;

    // Skip three slicer cycles after a restart
    // Their windows still hold the cleared equalizer history.
    assign active = slicer_valid[0] & (seen == 2'd3);

    // Sum e = y(k) d(k-1) - y(k-1) d(k) over both lanes with two products
    // y0 (dp - d1) + d0 (y1 - yp) equals the two lane terms, and the second term drops out
    // when lane 1 is taken as zero.
    assign level_difference  = 9'(previous_level) - (slicer_valid[1] ? 9'($signed(slicer_level1)) : 9'sd0);
    assign sample_difference = (slicer_valid[1] ? 9'($signed(slicer_sample1)) : 9'sd0) - 9'(previous_sample);
    assign sample_product    = $signed(slicer_sample0) * level_difference;
    assign level_product     = $signed(slicer_level0) * sample_difference;

    // Register the summed error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error       <= '0;
            error_valid <= 1'b0;
            error_tag   <= '0;
        end else begin
            error       <= 18'(sample_product) + 18'(level_product);
            error_valid <= ~restart & active;
            error_tag   <= slicer_tag0;
        end
    end

    // Keep the newest sample and decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_sample <= '0;
            previous_level  <= '0;
            seen            <= '0;
        end else if (restart) begin
            previous_sample <= '0;
            previous_level  <= '0;
            seen            <= '0;
        end else begin
            if (slicer_valid[1]) begin
                previous_sample <= slicer_sample1;
                previous_level  <= slicer_level1;
            end else if (slicer_valid[0]) begin
                previous_sample <= slicer_sample0;
                previous_level  <= slicer_level0;
            end
            if (slicer_valid[0] && seen != 2'd3) begin
                seen <= seen + 2'd1;
            end
        end
    end

endmodule
