// Sign-error LMS tap update

module rdc_lms #(
    parameter int TAPS = 7
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            restart,
    input  logic                            adapt_active,
    input  logic                            preset_valid,
    input  logic [4:0]                      preset_index,
    input  logic [31:0]                     preset_data,
    input  logic [8:0][7:0]                 levels,
    input  logic                            final_valid,
    input  logic [1:0]                      final_bits,
    input  logic [8:0]                      final_step,
    output logic                            read_valid,
    output logic [8:0]                      read_address,
    input  logic                            read_data_valid,
    input  logic                            replica_busy,
    output logic                            start,
    input  logic [TAPS-1:0][7:0]            window,
    input  logic                            sum_valid,
    input  logic signed [15+$clog2(TAPS):0] sum,
    output logic [TAPS-1:0][7:0]            taps
);

    localparam int MAIN = TAPS - 3;
    localparam int FIXED = MAIN + 1;
    localparam int FILL = (TAPS + 2) / 2;
    localparam int SUM_WIDTH = 16 + $clog2(TAPS);
    localparam logic [4:0] WORD_MU = 5'd24;

    logic [TAPS-1:0][7:0]  preset_tap;
    logic [3:0]            mu_shift;

    logic [8:0] last_step;
    logic [2:0] run_length;
    logic [1:0] bits_back1;
    logic [1:0] bits_back2;
    logic       continuous;
    logic       first_step;
    logic [2:0] run_next;
    logic [3:0] level_index;

    logic [2:0]      ready_pipe;
    logic [2:0][3:0] index_pipe;

    logic signed [7:0]           target;
    logic signed [SUM_WIDTH-7:0] replica;
    logic                        sign_valid;
    logic                        sign_negative;
    logic                        sign_nonzero;

    // Working taps and step size
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TAPS; i++) begin
                preset_tap[i] <= (i == MAIN) ? 8'd64 : 8'd0;
            end
            mu_shift <= 4'd7;
        end else if (preset_valid) begin
            for (int i = 0; i < TAPS; i++) begin
                if (preset_index == 5'(i)) begin
                    preset_tap[i] <= preset_data[7:0];
                end
            end
            if (preset_index == WORD_MU) begin
                mu_shift <= preset_data[3:0];
            end
        end
    end

    // Mark step 0 of a read
    // It would read pair -1, which this read has not written, and its bits come from the
    // trellis start, so no run begins with it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_step <= 1'b1;
        end else if (restart) begin
            first_step <= 1'b1;
        end else if (final_valid) begin
            first_step <= 1'b0;
        end
    end

    // Track consecutive final steps and their bits
    // The count starts again whenever adaptation stops, because the delay line is then not read.
    assign continuous = run_length != 3'd0 && final_step == last_step + 9'd1;
    assign run_next   = first_step ? 3'd0 : !continuous ? 3'd1 : (run_length == 3'd7) ? 3'd7 : run_length + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_step  <= '0;
            run_length <= '0;
            bits_back1 <= '0;
            bits_back2 <= '0;
        end else if (restart || !adapt_active) begin
            run_length <= '0;
        end else if (final_valid) begin
            last_step  <= final_step;
            run_length <= run_next;
            bits_back1 <= final_bits;
            bits_back2 <= bits_back1;
        end
    end

    // Level index of the previous step's earlier bit
    assign level_index = 4'(bits_back2[0]) + {3'b000, bits_back2[1]} * 4'd2 + {3'b000, bits_back1[0]} * 4'd2
                       + {3'b000, bits_back1[1]} * 4'd2 + 4'(final_bits[0]);

    // Read the pair that ends the previous step's lane 0 window
    assign read_valid   = final_valid & adapt_active & ~restart & ~first_step;
    assign read_address = final_step - 9'd1;

    // Wait for the delay line with the index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_pipe <= '0;
            index_pipe <= '0;
        end else if (restart) begin
            ready_pipe <= '0;
        end else begin
            ready_pipe <= {ready_pipe[1:0], final_valid && run_next >= 3'(FILL)};
            index_pipe <= {index_pipe[1:0], level_index};
        end
    end

    // Start one update at a time
    assign start = read_data_valid & ready_pipe[2] & adapt_active & ~replica_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
        end else if (start) begin
            target <= level_of(index_pipe[2], levels);
        end
    end

    function automatic logic [7:0] level_of(input logic [3:0] index, input logic [8:0][7:0] table_levels);
        logic [7:0] level;
        level = table_levels[8];
        for (int i = 0; i < 8; i++) begin
            if (index == 4'(i)) begin
                level = table_levels[i];
            end
        end
        return level;
    endfunction

    // Compare the replica output with the target level
    assign replica = sum[SUM_WIDTH-1:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sign_valid    <= 1'b0;
            sign_negative <= 1'b0;
            sign_nonzero  <= 1'b0;
        end else begin
            sign_valid    <= sum_valid & ~restart;
            sign_negative <= replica < (SUM_WIDTH-6)'(target);
            sign_nonzero  <= replica != (SUM_WIDTH-6)'(target);
        end
    end

    // Update every tap but the one after the main tap
    // That tap stays at its working value so that adaptation cannot move the
    // equalizer delay against the timing loop.
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
        if (i == FIXED) begin : g_fixed
            assign taps[i] = preset_tap[i];
        end else begin : g_adapted
            logic        [15:0] accumulator;
            logic signed [8:0]  signed_sample;
            logic signed [8:0]  step_value;
            logic signed [16:0] updated;

            assign signed_sample = sign_negative ? -9'($signed(window[i])) : 9'($signed(window[i]));
            assign step_value    = signed_sample >>> mu_shift;
            assign updated       = 17'($signed(accumulator)) - 17'(step_value);

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    accumulator <= (i == MAIN) ? 16'h4000 : 16'h0000;
                end else if (restart) begin
                    accumulator <= {preset_tap[i], 8'h00};
                end else if (preset_valid && preset_index == 5'(i)) begin
                    accumulator <= {preset_data[7:0], 8'h00};
                end else if (sign_valid && sign_nonzero && adapt_active) begin
                    if (updated > 17'sd32767) begin
                        accumulator <= 16'h7fff;
                    end else if (updated < -17'sd32768) begin
                        accumulator <= 16'h8000;
                    end else begin
                        accumulator <= updated[15:0];
                    end
                end
            end

            assign taps[i] = accumulator[15:8];
        end
    end

endmodule
