// Half-bit lock detector

module rdc_hangup_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        loop_active,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    input  logic [1:0]  slicer_valid,
    input  logic [7:0]  slicer_level0,
    input  logic [7:0]  slicer_level1,
    output logic        half_step,
    output logic [3:0]  moves
);

    localparam logic [4:0] LEVEL3_WORD = 5'd14;
    localparam logic [4:0] LEVEL2_WORD = 5'd13;
    localparam logic [4:0] LEVEL6_WORD = 5'd17;
    localparam logic [4:0] LEVEL5_WORD = 5'd16;
    localparam logic [4:0] HANGUP_WORD = 5'd27;

    logic [7:0]  level3;
    logic [7:0]  level2;
    logic [7:0]  level6;
    logic [7:0]  level5;
    logic [7:0]  threshold;
    logic [3:0]  block_shift;
    logic [3:0]  blocks;
    logic [11:0] start;
    logic [3:0]  inner_limit;

    logic [11:0] sample_count;
    logic [3:0]  tests;
    logic        testing;
    logic [1:0]  lanes;
    logic [1:0]  middles;
    logic        middle0;
    logic        middle1;
    logic [1:0]  inners;
    logic        inner0;
    logic        inner1;
    logic [15:0] inner_count;
    logic [15:0] inner_total;
    logic        hangup;
    logic [15:0] block_count;
    logic [15:0] block_total;
    logic [15:0] middle_count;
    logic [15:0] middle_total;
    logic [16:0] block_size;
    logic        block_done;
    logic        skip;

    // Latch the middle and outer levels and the detector word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level3      <= 8'he8;
            level2      <= 8'hd0;
            level6      <= 8'h30;
            level5      <= 8'h18;
            threshold   <= 8'd16;
            block_shift <= 4'd6;
            blocks      <= 4'd0;
            start       <= 12'd0;
            inner_limit <= 4'd0;
        end else if (preset_valid) begin
            if (preset_index == LEVEL3_WORD) begin
                level3 <= preset_data[7:0];
            end
            if (preset_index == LEVEL5_WORD) begin
                level5 <= preset_data[7:0];
            end
            if (preset_index == LEVEL2_WORD) begin
                level2 <= preset_data[7:0];
            end
            if (preset_index == LEVEL6_WORD) begin
                level6 <= preset_data[7:0];
            end
            if (preset_index == HANGUP_WORD) begin
                threshold   <= preset_data[7:0];
                block_shift <= preset_data[11:8];
                blocks      <= preset_data[15:12];
                start       <= preset_data[27:16];
                inner_limit <= preset_data[31:28];
            end
        end
    end

    // Count bit samples up to the start of the tests
    assign lanes = 2'(slicer_valid[0]) + 2'(slicer_valid[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
        end else if (restart) begin
            sample_count <= '0;
        end else if (sample_count < start) begin
            sample_count <= sample_count + 12'(lanes);
        end
    end

    // Count the decisions on L2 or L6, and on L3 or L5, in each block
    // On the preamble L2 and L6 appear only while the phase sits near half a bit, where L3 and L5 nearly
    // vanish. At the right phase about a third of the decisions are L3 or L5, on the preamble and on
    // data and with the gain well off, so such a block never moves the phase.
    assign testing      = loop_active & (sample_count >= start) & (tests < blocks);
    assign middle0      = slicer_valid[0] & ((slicer_level0 == level2) | (slicer_level0 == level6));
    assign middle1      = slicer_valid[1] & ((slicer_level1 == level2) | (slicer_level1 == level6));
    assign middles      = 2'(middle0) + 2'(middle1);
    assign inner0       = slicer_valid[0] & ((slicer_level0 == level3) | (slicer_level0 == level5));
    assign inner1       = slicer_valid[1] & ((slicer_level1 == level3) | (slicer_level1 == level5));
    assign inners       = 2'(inner0) + 2'(inner1);
    assign inner_total  = inner_count + 16'(inners);
    assign hangup       = (middle_total > 16'(threshold)) & (inner_total <= 16'(inner_limit));
    assign block_total  = block_count + 16'(lanes);
    assign middle_total = middle_count + 16'(middles);
    assign block_size   = 17'd1 << block_shift;
    assign block_done   = testing & ({1'b0, block_total} >= block_size);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count  <= '0;
            middle_count <= '0;
            inner_count  <= '0;
            tests        <= '0;
            skip         <= 1'b0;
            half_step    <= 1'b0;
            moves        <= '0;
        end else if (restart) begin
            block_count  <= '0;
            middle_count <= '0;
            inner_count  <= '0;
            tests        <= '0;
            skip         <= 1'b0;
            half_step    <= 1'b0;
            moves        <= '0;
        end else if (block_done) begin
            block_count  <= '0;
            middle_count <= '0;
            inner_count  <= '0;
            tests        <= tests + 4'd1;
            skip         <= hangup & ~skip;
            half_step    <= hangup & ~skip;
            if (hangup && !skip && moves != 4'hf) begin
                moves <= moves + 4'd1;
            end
        end else begin
            half_step <= 1'b0;
            if (testing) begin
                block_count  <= block_total;
                middle_count <= middle_total;
                inner_count  <= inner_total;
            end
        end
    end

endmodule
