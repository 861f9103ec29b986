// Capture unit testbench

module capture_tb;

    // Run the ADC clock slightly off 100 MHz so that every phase against the core clock is visited
    logic clk     = 1'b0;
    logic adc_clk = 1'b0;
    real  adc_half_period = 5.0015;

    always #3.75 clk = ~clk;
    always #(adc_half_period) adc_clk = ~adc_clk;

    logic        rst_pad_n = 1'b1;
    logic        core_rst_n;
    logic        unit_enable = 1'b0;
    logic        capture_clk;
    logic [15:0] adc_data = '0;
    logic        soft_rst_n = 1'b1;
    logic        read_active = 1'b0;
    logic        capture_enable = 1'b0;
    logic        agc_enable = 1'b0;
    logic        baseline_enable = 1'b0;
    logic        preset_valid = 1'b0;
    logic [4:0]  preset_index = '0;
    logic [31:0] preset_data = '0;
    logic        capture_valid;
    logic [7:0]  capture_sample0;
    logic [7:0]  capture_sample1;
    logic [7:0]  gain_code;
    logic [7:0]  baseline_offset;
    logic        fifo_overflow;
    logic        capture_busy;

    // Core clock reset and capture root gate, as in the core
    rdc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pad_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    rdc_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (1'b0),
        .gated_clk   (capture_clk)
    );

    rdc_capture dut (
        .adc_clk         (adc_clk),
        .adc_rst_n_pad   (rst_pad_n),
        .test_mode       (1'b0),
        .adc_data        (adc_data),
        .clk             (capture_clk),
        .rst_n           (core_rst_n),
        .soft_rst_n      (soft_rst_n),
        .read_active     (read_active),
        .capture_enable  (capture_enable),
        .agc_enable      (agc_enable),
        .baseline_enable (baseline_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .capture_valid   (capture_valid),
        .capture_sample0 (capture_sample0),
        .capture_sample1 (capture_sample1),
        .gain_code       (gain_code),
        .baseline_offset (baseline_offset),
        .fifo_overflow   (fifo_overflow),
        .capture_busy    (capture_busy)
    );

    // ADC source
    typedef enum int {SOURCE_COUNT, SOURCE_LEVEL, SOURCE_SINE} source_t;

    source_t     source = SOURCE_COUNT;
    logic [15:0] count_word = 16'h0000;
    int          dc_level = 0;
    int          noise_span = 0;
    real         sine_amplitude = 40.0;
    real         sine_phase = 0.0;
    real         sine_step = 6.283185307 / 7.3;

    function automatic logic [7:0] clip8(input real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        if (rounded > 127) begin
            return 8'h7f;
        end
        if (rounded < -128) begin
            return 8'h80;
        end
        return rounded[7:0];
    endfunction

    function automatic logic [7:0] level_sample();
        int value;
        value = dc_level;
        if (noise_span > 0) begin
            value = value + ($urandom % (2 * noise_span + 1)) - noise_span;
        end
        return clip8(real'(value));
    endfunction

    function automatic logic [7:0] sine_sample();
        real gain;
        gain = 2.0 ** ((real'(gain_code) - 128.0) / 64.0);
        sine_phase = sine_phase + sine_step;
        return clip8(sine_amplitude * gain * $sin(sine_phase));
    endfunction

    // Drive a new word after each ADC edge, inside the 1.0 to 4.5 ns output window
    always @(posedge adc_clk) begin
        logic [15:0] word;
        case (source)
            SOURCE_COUNT: begin
                count_word = count_word + 1'b1;
                word = count_word;
            end
            SOURCE_LEVEL: begin
                word[7:0]  = level_sample();
                word[15:8] = level_sample();
            end
            default: begin
                word[7:0]  = sine_sample();
                word[15:8] = sine_sample();
            end
        endcase
        adc_data <= #2.5 word;
    end

    // Scoreboard
    int          errors = 0;
    int          accepted = 0;
    int          received = 0;
    int          overflows = 0;
    int          gap = 0;
    int          gap_max = 0;
    int          gap_checked_after = 0;
    logic        have_last = 1'b0;
    logic [15:0] last_word = '0;
    logic        check_sequence = 1'b0;
    logic [15:0] first_word = '0;
    logic [15:0] previous_last = '0;
    real         output_sum = 0.0;
    int          output_count = 0;
    int          target = 64;
    int          above = 0;
    int          below = 0;

    task automatic fail(input string message);
        errors++;
        $error("capture_tb: %s", message);
    endtask

    function automatic void count_magnitude(input int value);
        int magnitude;
        magnitude = value < 0 ? -value : value;
        if (magnitude > target) begin
            above++;
        end else if (magnitude < target) begin
            below++;
        end
    endfunction

    always @(negedge adc_clk) begin
        if (dut.u_fifo.write_accept && !dut.u_fifo.write_clear) begin
            accepted++;
        end
    end

    always @(negedge clk) begin
        if (fifo_overflow) begin
            overflows++;
        end
        if (capture_valid) begin
            received++;
            output_sum   += real'($signed(capture_sample0)) + real'($signed(capture_sample1));
            output_count += 2;
            count_magnitude($signed(capture_sample0));
            count_magnitude($signed(capture_sample1));
            if (check_sequence) begin
                if (have_last && {capture_sample1, capture_sample0} != last_word + 1'b1) begin
                    fail($sformatf("word %h follows %h", {capture_sample1, capture_sample0}, last_word));
                end
                if (!have_last) begin
                    first_word = {capture_sample1, capture_sample0};
                end
                have_last = 1'b1;
                last_word = {capture_sample1, capture_sample0};
            end
            if (gap > gap_max && received > gap_checked_after) begin
                gap_max = gap;
            end
            gap = 0;
        end else if (read_active && soft_rst_n) begin
            gap++;
        end
    end

    // Host-like control, driven on the falling edge away from the gated edges
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic preset_word(input logic [4:0] index, input logic [31:0] data);
        @(negedge clk);
        unit_enable  = 1'b1;
        preset_valid = 1'b1;
        preset_index = index;
        preset_data  = data;
        @(negedge clk);
        preset_valid = 1'b0;
        unit_enable  = read_active;
    endtask

    task automatic read_start();
        @(negedge clk);
        unit_enable    = 1'b1;
        read_active    = 1'b1;
        capture_enable = 1'b1;
    endtask

    task automatic read_end_and_drain();
        int waited;
        @(negedge clk);
        read_active    = 1'b0;
        capture_enable = 1'b0;
        waited = 0;
        cycles(40);
        while (capture_busy && waited < 1000) begin
            cycles(1);
            waited++;
        end
        cycles(40);
        if (capture_busy) begin
            fail("capture still busy after drain");
        end
        unit_enable = 1'b0;
        cycles(2);
    endtask

    task automatic clear_counts();
        accepted     = 0;
        received     = 0;
        have_last    = 1'b0;
        gap_max      = 0;
        gap          = 0;
        output_sum   = 0.0;
        output_count = 0;
        above        = 0;
        below        = 0;
    endtask

    int  gated_edges = 0;
    always @(posedge dut.adc_gated_clk) begin
        gated_edges++;
    end

    function automatic logic balanced(input int high, input int low);
        return (high + low) > 1000 && (high - low) * 10 < (high + low) && (low - high) * 10 < (high + low);
    endfunction

    int  gain_early;
    int  offset_early;
    int  offset_late;
    real mean;

    initial begin
        // Give the reset a falling edge, which two-state simulation lacks at time zero
        $display("capture_tb: reset");
        rst_pad_n = 1'b1;
        #50;
        rst_pad_n = 1'b0;
        #100;
        rst_pad_n = 1'b1;
        cycles(10);

        // Idle keeps the ADC clock gated
        gated_edges = 0;
        #1000;
        if (gated_edges != 0) begin
            fail($sformatf("gated ADC clock ran %0d edges in idle", gated_edges));
        end

        $display("capture_tb: FIFO crossing, 40000 words");
        preset_word(5'd23, 32'h0000_0004);
        preset_word(5'd22, 32'h0080_0640);
        source          = SOURCE_COUNT;
        check_sequence  = 1'b1;
        baseline_enable = 1'b0;
        agc_enable      = 1'b0;
        clear_counts();
        gap_checked_after = 16;
        read_start();
        #400000;
        read_end_and_drain();
        $display("capture_tb: accepted %0d received %0d longest gap %0d overflows %0d", accepted, received, gap_max, overflows);
        if (accepted < 39000 || received != accepted) begin
            fail("words lost or duplicated across the FIFO");
        end
        if (gap_max > 1) begin
            fail($sformatf("%0d empty cycles in a row during the read", gap_max));
        end
        if (overflows != 0) begin
            fail("overflow at 100 MHz in, 133.33 MHz out");
        end

        $display("capture_tb: 40 short reads ending at every ADC phase");
        for (int read = 0; read < 40; read++) begin
            clear_counts();
            read_start();
            #(1000 + read * 37);
            read_end_and_drain();
            if (received != accepted || received < 90) begin
                fail($sformatf("short read %0d: accepted %0d received %0d", read, accepted, received));
            end
            if (read > 0 && first_word - previous_last > 16'd300) begin
                fail($sformatf("short read %0d starts with an old word %h", read, first_word));
            end
            previous_last = last_word;
        end

        $display("capture_tb: soft reset in mid-traffic");
        clear_counts();
        read_start();
        #23457;
        @(negedge clk);
        soft_rst_n = 1'b0;
        capture_enable = 1'b0;
        cycles(3);
        received = 0;
        #1000;
        if (received != 0) begin
            fail("capture accepted words during soft reset");
        end
        if (gain_code != 8'h80 || baseline_offset != 8'h00) begin
            fail($sformatf("loops not back at their initial values in soft reset (gain %0d, offset %0d)", gain_code, baseline_offset));
        end
        if (capture_busy) begin
            fail("FIFO not empty in soft reset");
        end
        if (capture_valid || capture_sample0 != 8'h00 || capture_sample1 != 8'h00) begin
            fail($sformatf("samples not cleared in soft reset (valid %b, %h %h)", capture_valid, capture_sample1, capture_sample0));
        end
        clear_counts();
        @(negedge clk);
        soft_rst_n = 1'b1;
        capture_enable = 1'b1;
        #30000;
        read_end_and_drain();
        $display("capture_tb: after soft reset accepted %0d received %0d", accepted, received);
        if (accepted < 2900 || received != accepted) begin
            fail("words lost or duplicated after soft reset");
        end

        $display("capture_tb: baseline toward +20");
        check_sequence  = 1'b0;
        source          = SOURCE_LEVEL;
        dc_level        = 20;
        noise_span      = 3;
        baseline_enable = 1'b1;
        preset_word(5'd23, 32'h0000_0006);
        read_start();
        #200;
        offset_early = $signed(baseline_offset);
        #30000;
        clear_counts();
        #10000;
        offset_late = $signed(baseline_offset);
        mean = output_sum / real'(output_count);
        read_end_and_drain();
        $display("capture_tb: offset %0d after 0.2 us, %0d at end, output mean %f", offset_early, offset_late, mean);
        if (offset_late < 18 || offset_late > 22 || offset_early <= 0 || offset_early >= 17) begin
            fail("baseline did not settle near +20");
        end
        if (mean > 1.5 || mean < -1.5) begin
            fail("baseline not removed from the output");
        end

        $display("capture_tb: baseline toward -35 from +10");
        dc_level = -35;
        preset_word(5'd23, 32'h0000_0a05);
        read_start();
        cycles(4);
        if ($signed(baseline_offset) != 10) begin
            fail("baseline did not restart from the zone's initial offset");
        end
        #60000;
        offset_late = $signed(baseline_offset);
        read_end_and_drain();
        $display("capture_tb: offset %0d at end", offset_late);
        if (offset_late < -37 || offset_late > -33) begin
            fail("baseline did not settle near -35");
        end

        $display("capture_tb: gain loop toward target 64");
        source          = SOURCE_SINE;
        sine_amplitude  = 40.0;
        baseline_enable = 1'b0;
        agc_enable      = 1'b1;
        preset_word(5'd23, 32'h0000_0004);
        preset_word(5'd22, 32'h0080_0640);
        read_start();
        #8000;
        gain_early = gain_code;
        #172000;
        clear_counts();
        #20000;
        $display("capture_tb: gain code %0d after 8 us, %0d at end, %0d samples above and %0d below the target",
                 gain_early, gain_code, above, below);
        if (gain_early <= 128 || gain_code <= gain_early || !balanced(above, below)) begin
            fail("gain loop did not raise the gain to the target");
        end
        read_end_and_drain();

        $display("capture_tb: gain loop from above");
        sine_amplitude = 120.0;
        preset_word(5'd22, 32'h00f0_0640);
        read_start();
        #180000;
        clear_counts();
        #20000;
        $display("capture_tb: gain code %0d at end, %0d samples above and %0d below the target", gain_code, above, below);
        if (gain_code >= 128 || !balanced(above, below)) begin
            fail("gain loop did not lower the gain to the target");
        end
        agc_enable = 1'b0;
        gain_early = gain_code;
        #10000;
        if (gain_code != gain_early) begin
            fail("gain moved with the loop disabled");
        end
        read_end_and_drain();

        $display("capture_tb: overflow flag");
        source    = SOURCE_COUNT;
        overflows = 0;
        read_start();
        #1000;
        @(negedge clk);
        unit_enable = 1'b0;
        #400;
        @(negedge clk);
        unit_enable = 1'b1;
        #200;
        read_end_and_drain();
        if (overflows == 0) begin
            fail("no overflow pulse with the reader stopped");
        end

        if (errors == 0) begin
            $display("capture_tb: PASS");
        end else begin
            $fatal(1, "capture_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
