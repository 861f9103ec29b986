// Loop filter unit testbench of release 1.2

`timescale 1ns / 1ps

module loop_filter_tb;

    // Kicks and the half step are in the step's LSBs, 2**-22 samples
    localparam longint ONE = 64'sd1 <<< 22;

    // The kick is clamped to under one sample, the range of a signed word with no integer bit
    localparam longint KICK_LOW  = -ONE;
    localparam longint KICK_HIGH = ONE - 1;

    localparam logic [23:0] STEP_ZONE0  = 24'h7c4598;
    localparam logic [23:0] STEP_ZONE15 = 24'h435e51;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               restart = 1'b0;
    logic               loop_active = 1'b0;
    logic [4:0]         proportional_shift = 5'd2;
    logic [4:0]         integral_shift = 5'd31;
    logic signed [17:0] error = '0;
    logic               error_valid = 1'b0;
    logic [3:0]         error_tag = '0;
    logic               half_step = 1'b0;
    logic [23:0]        step_nominal = STEP_ZONE15;
    logic signed [23:0] frequency;
    logic signed [24:0] kick;
    logic signed [24:0] kick_backward;
    logic               half_kick;
    logic               kick_valid;
    logic [3:0]         kick_tag;

    always #3.75 clk = ~clk;

    rdc_loop_filter dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .restart            (restart),
        .loop_active        (loop_active),
        .proportional_shift (proportional_shift),
        .integral_shift     (integral_shift),
        .error              (error),
        .error_valid        (error_valid),
        .error_tag          (error_tag),
        .half_step          (half_step),
        .half_step_size     (step_nominal[23:1]),
        .frequency          (frequency),
        .kick               (kick),
        .kick_backward      (kick_backward),
        .half_kick          (half_kick),
        .kick_valid         (kick_valid),
        .kick_tag           (kick_tag)
    );

    int errors = 0;
    int updates = 0;

    task automatic fail(input string message);
        errors++;
        $error("loop_filter_tb: %s", message);
    endtask

    function automatic real samples(input longint value);
        return real'(value) / real'(ONE);
    endfunction

    // Scale the error by 2**12, shift it by kp_shift and clamp it
    function automatic longint clamped_kick(input logic signed [17:0] value, input int shift);
        longint proportional;
        proportional = (longint'(value) * 4096) >>> shift;
        if (proportional < KICK_LOW) begin
            return KICK_LOW;
        end
        if (proportional > KICK_HIGH) begin
            return KICK_HIGH;
        end
        return proportional;
    endfunction

    task automatic compare(input string name, input string port, input longint value, input longint expected);
        if (value != expected) begin
            fail($sformatf("%s: %s %0d (%.4f samples), expected %0d (%.4f samples)",
                name, port, value, samples(value), expected, samples(expected)));
        end
    endtask

    // Ask for a half step between updates, as the hang-up detector does
    task automatic request_half_step();
        @(negedge clk);
        half_step = 1'b1;
        @(negedge clk);
        half_step = 1'b0;
    endtask

    // Give the filter one error and check the kick of that update
    task automatic update(input string name, input logic signed [17:0] value, input logic pending);
        longint kick_expected;
        longint half;

        @(negedge clk);
        error       = value;
        error_tag   = 4'(updates);
        error_valid = 1'b1;
        @(negedge clk);
        error_valid = 1'b0;
        updates++;

        kick_expected = clamped_kick(value, proportional_shift);
        half          = longint'(step_nominal >> 1);
        $display("loop_filter_tb: %s: error %0d, kick %.4f samples, half step %.4f samples%s",
            name, value, samples(kick_expected), samples(half), pending ? " pending" : "");

        if (!kick_valid || kick_tag != 4'(updates - 1)) begin
            fail($sformatf("%s: kick_valid %b with tag %0d, expected 1 with tag %0d", name, kick_valid, kick_tag,
                4'(updates - 1)));
        end
        if (half_kick != pending) begin
            fail($sformatf("%s: half_kick %b, expected %b", name, half_kick, pending));
        end

        // Take the half step past the clamp, forward in kick and backward in kick_backward
        if (pending) begin
            compare(name, "kick", longint'(kick), kick_expected + half);
            compare(name, "kick_backward", longint'(kick_backward), kick_expected - half);
        end else begin
            compare(name, "kick", longint'(kick), kick_expected);
        end
    endtask

    task automatic zone(input string name, input logic [23:0] step);
        step_nominal = step;
        $display("loop_filter_tb: %s, nominal step 0x%06h", name, step);

        // Clamp low with a half step, then the update after it without one
        request_half_step();
        update({name, ", clamped low"}, -18'sd20000, 1'b1);
        update({name, ", clamped low, next update"}, -18'sd20000, 1'b0);

        // Clamp high with a half step
        request_half_step();
        update({name, ", clamped high"}, 18'sd20000, 1'b1);

        // Stay inside the clamp
        request_half_step();
        update({name, ", small negative"}, -18'sd300, 1'b1);
        request_half_step();
        update({name, ", small positive"}, 18'sd300, 1'b1);
        update({name, ", small positive, next update"}, 18'sd300, 1'b0);
    endtask

    initial begin
        $display("loop_filter_tb: reset");
        #20;
        rst_n = 1'b1;
        @(negedge clk);
        loop_active = 1'b1;

        zone("zone 0", STEP_ZONE0);
        zone("zone 15", STEP_ZONE15);

        if (errors == 0) begin
            $display("loop_filter_tb: %0d updates checked", updates);
            $display("loop_filter_tb: PASS");
        end else begin
            $fatal(1, "loop_filter_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
