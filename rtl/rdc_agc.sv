// Automatic gain control loop

module rdc_agc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst_n,
    input  logic        read_active,
    input  logic        agc_enable,
    input  logic        preset_valid,
    input  logic [4:0]  preset_index,
    input  logic [31:0] preset_data,
    input  logic        sample_valid,
    input  logic [7:0]  sample0,
    input  logic [7:0]  sample1,
    output logic [7:0]  gain_code
);

    localparam logic [4:0] AGC_WORD = 5'd22;
    localparam logic [4:0] ACQUIRE_WORD = 5'd25;
    localparam logic [4:0] WINDOW_WORD = 5'd26;
    localparam logic [24:0] ACCUMULATOR_MAX = 25'h0ff_ffff;
    localparam logic signed [36:0] WINDOW_MAX = 37'sh0_00ff_ffff;

    logic [7:0]  target;
    logic [3:0]  shift;
    logic [7:0]  initial_gain;
    logic [7:0]  acquire_target;
    logic [3:0]  acquire_shift;
    logic [11:0] acquire_words;
    logic [11:0] acquire_count;
    logic        acquiring;
    logic [7:0]  active_target;
    logic [3:0]  active_shift;
    logic        read_active_last;
    logic        restart;
    logic [7:0]  magnitude0;
    logic [7:0]  magnitude1;
    logic [1:0]  raise;
    logic [1:0]  lower;
    logic        compare_valid;
    logic [23:0] accumulator;
    logic [23:0] increment;
    logic [24:0] amount;
    logic [24:0] accumulator_up;
    logic [24:0] accumulator_down;
    logic [2:0]  raise_count;
    logic [2:0]  lower_count;
    logic [7:0]  window_words;
    logic [7:0]  hold_words;
    logic        windowed;
    logic [8:0]  window_position;
    logic        window_open;
    logic        window_end;
    logic signed [10:0] word_error;
    logic signed [18:0] window_sum;
    logic signed [18:0] window_total;
    logic signed [36:0] window_step;
    logic signed [36:0] window_next;

    // Latch the zone's gain word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target       <= 8'd64;
            shift        <= 4'd8;
            initial_gain <= 8'd128;
        end else if (preset_valid && preset_index == AGC_WORD) begin
            target       <= preset_data[7:0];
            shift        <= preset_data[11:8];
            initial_gain <= preset_data[23:16];
        end
    end

    // Latch the zone's acquisition word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_target <= 8'd64;
            acquire_shift  <= 4'd8;
            acquire_words  <= 12'd0;
        end else if (preset_valid && preset_index == ACQUIRE_WORD) begin
            acquire_target <= preset_data[7:0];
            acquire_shift  <= preset_data[11:8];
            acquire_words  <= preset_data[27:16];
        end
    end

    // Latch the zone's window word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_words <= 8'd0;
            hold_words   <= 8'd0;
        end else if (preset_valid && preset_index == WINDOW_WORD) begin
            window_words <= preset_data[7:0];
            hold_words   <= preset_data[15:8];
        end
    end

    assign restart = ~soft_rst_n | (read_active & ~read_active_last);

    // Count the words of the acquisition phase
    // The preamble's median magnitude differs from the data's, and a step fast enough to
    // settle within the preamble lets the gain wander on data, so a read starts on its own target and step.
    assign acquiring     = acquire_count < acquire_words;
    assign active_target = acquiring ? acquire_target : target;
    assign active_shift  = acquiring ? acquire_shift : shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_count <= '0;
        end else if (restart) begin
            acquire_count <= '0;
        end else if (compare_valid && acquiring) begin
            acquire_count <= acquire_count + 12'd1;
        end
    end

    // Compare magnitudes with the target
    assign magnitude0 = sample0[7] ? 8'(-sample0) : sample0;
    assign magnitude1 = sample1[7] ? 8'(-sample1) : sample1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raise         <= 2'b00;
            lower         <= 2'b00;
            word_error    <= '0;
            compare_valid <= 1'b0;
        end else if (restart) begin
            raise         <= 2'b00;
            lower         <= 2'b00;
            word_error    <= '0;
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= sample_valid & read_active & agc_enable;
            raise         <= {magnitude1 < active_target, magnitude0 < active_target};
            lower         <= {magnitude1 > active_target, magnitude0 > active_target};
            word_error    <= 11'({1'b0, active_target}) - 11'({1'b0, magnitude0})
                           + 11'({1'b0, active_target}) - 11'({1'b0, magnitude1});
        end
    end

    // Step through the windows
    // A window sums the magnitude error and moves the gain once at its last word. The hold words
    // after it are skipped, so the next window sees only words converted at the new gain after
    // the round trip through the VGA and the ADC. A read starts with a hold, because the VGA still
    // holds the code of the read before until the initial code has travelled round. A window count of
    // 0 keeps the sign loop.
    assign windowed    = window_words != 8'd0;
    assign window_open = window_position < {1'b0, window_words};
    assign window_end  = compare_valid & windowed & (window_position == {1'b0, window_words} - 9'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_position <= '0;
        end else if (restart) begin
            window_position <= {1'b0, window_words};
        end else if (compare_valid && windowed) begin
            if (window_position + 9'd1 >= {1'b0, window_words} + {1'b0, hold_words}) begin
                window_position <= '0;
            end else begin
                window_position <= window_position + 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sum <= '0;
        end else if (restart || window_end) begin
            window_sum <= '0;
        end else if (compare_valid && windowed && window_open) begin
            window_sum <= window_total;
        end
    end

    // Scale the window's sum into accumulator units
    assign window_total = window_sum + 19'(word_error);
    assign window_step  = (37'(window_total) <<< 16) >>> active_shift;
    assign window_next  = $signed({13'd0, accumulator}) + window_step;

    // Step the accumulator by the net count of the two samples
    assign raise_count = 3'(raise[0]) + 3'(raise[1]);
    assign lower_count = 3'(lower[0]) + 3'(lower[1]);
    assign increment   = 24'h01_0000 >> active_shift;

    always_comb begin
        if (raise_count == lower_count) begin
            amount = '0;
        end else if (raise_count == 3'd2 || lower_count == 3'd2) begin
            amount = {increment, 1'b0};
        end else begin
            amount = {1'b0, increment};
        end
    end

    assign accumulator_up   = {1'b0, accumulator} + amount;
    assign accumulator_down = {1'b0, accumulator} - amount;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active_last <= 1'b0;
            accumulator      <= 24'h80_0000;
        end else begin
            read_active_last <= read_active;
            if (restart) begin
                accumulator <= {initial_gain, 16'h0000};
            end else if (window_end) begin
                if (window_next > WINDOW_MAX) begin
                    accumulator <= ACCUMULATOR_MAX[23:0];
                end else if (window_next < 0) begin
                    accumulator <= 24'h00_0000;
                end else begin
                    accumulator <= window_next[23:0];
                end
            end else if (compare_valid && !windowed && raise_count > lower_count) begin
                accumulator <= accumulator_up > ACCUMULATOR_MAX ? ACCUMULATOR_MAX[23:0] : accumulator_up[23:0];
            end else if (compare_valid && !windowed && raise_count < lower_count) begin
                accumulator <= accumulator_down[24] ? 24'h00_0000 : accumulator_down[23:0];
            end
        end
    end

    assign gain_code = accumulator[23:16];

endmodule
