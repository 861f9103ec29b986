// Tentative slicer, two lanes

module rdc_slicer (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            restart,
    input  logic [8:0][7:0] levels,
    input  logic [1:0]      sample_valid,
    input  logic [7:0]      sample0,
    input  logic [7:0]      sample1,
    input  logic [3:0]      tag0,
    input  logic [3:0]      tag1,
    output logic [1:0]      slicer_valid,
    output logic [7:0]      slicer_sample0,
    output logic [7:0]      slicer_sample1,
    output logic [7:0]      slicer_level0,
    output logic [7:0]      slicer_level1,
    output logic [3:0]      slicer_tag0,
    output logic [3:0]      slicer_tag1
);

    logic signed [8:0] threshold [8];
    logic        [7:0] level0;
    logic        [7:0] level1;

    // Midpoints between neighbouring levels, doubled to stay exact
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            threshold[i] = 9'($signed(levels[i])) + 9'($signed(levels[i+1]));
        end
    end

    assign level0 = nearest(sample0, threshold, levels);
    assign level1 = nearest(sample1, threshold, levels);

    // Pick the nearest level
    // Levels must be in ascending order. A sample exactly between two levels takes the lower one.
    function automatic logic [7:0] nearest(
        input logic        [7:0]      sample,
        input logic signed [8:0]      bounds [8],
        input logic        [8:0][7:0] targets
    );
        logic signed [8:0] doubled;
        logic        [7:0] above;
        logic        [7:0] choice;
        doubled = {sample, 1'b0};
        for (int i = 0; i < 8; i++) begin
            above[i] = doubled > bounds[i];
        end
        choice = above[0] ? 8'h00 : targets[0];
        for (int i = 1; i < 8; i++) begin
            choice = choice | ((above[i-1] && !above[i]) ? targets[i] : 8'h00);
        end
        choice = choice | (above[7] ? targets[8] : 8'h00);
        return choice;
    endfunction

    // Slicer output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slicer_valid   <= 2'b00;
            slicer_sample0 <= '0;
            slicer_sample1 <= '0;
            slicer_level0  <= '0;
            slicer_level1  <= '0;
            slicer_tag0    <= '0;
            slicer_tag1    <= '0;
        end else begin
            slicer_valid   <= restart ? 2'b00 : sample_valid;
            slicer_sample0 <= sample0;
            slicer_sample1 <= sample1;
            slicer_level0  <= level0;
            slicer_level1  <= level1;
            slicer_tag0    <= tag0;
            slicer_tag1    <= tag1;
        end
    end

endmodule
