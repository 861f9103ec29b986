// Timing recovery unit testbench

`timescale 1ns / 1ps

module timing_tb;

    parameter int TAPS = 7;
    parameter int SEED = 3;

    localparam int MAIN = TAPS - 3;
    localparam real PI = 3.14159265358979;
    localparam int SINC_REACH = 12;
    localparam real AMPLITUDE = 0.85;

    logic        clk;
    logic        rst_n;
    logic        soft_rst_n;
    logic        read_active;
    logic        loop_enable;
    logic        preset_valid;
    logic [4:0]  preset_index;
    logic [31:0] preset_data;
    logic        capture_valid;
    logic [7:0]  capture_sample0;
    logic [7:0]  capture_sample1;
    logic [1:0]  timing_valid;
    logic [7:0]  timing_sample0;
    logic [7:0]  timing_sample1;
    logic [3:0]  timing_tag0;
    logic [3:0]  timing_tag1;
    logic [1:0]  slicer_valid;
    logic [7:0]  slicer_sample0;
    logic [7:0]  slicer_sample1;
    logic [7:0]  slicer_level0;
    logic [7:0]  slicer_level1;
    logic [3:0]  slicer_tag0;
    logic [3:0]  slicer_tag1;
    logic [15:0] frequency_word;
    logic        timing_busy;
    logic        pair_valid;
    logic [7:0]  pair_sample0;
    logic [7:0]  pair_sample1;
    logic [7:0]  tap_value;
    logic [1:0]  delay_mismatch;
    logic        equalizer_busy;

    rdc_timing dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .soft_rst_n      (soft_rst_n),
        .capture_soft_rst_n (1'b1),
        .read_active     (read_active),
        .loop_enable     (loop_enable),
        .preset_valid    (preset_valid),
        .preset_index    (preset_index),
        .preset_data     (preset_data),
        .capture_valid   (capture_valid),
        .capture_sample0 (capture_sample0),
        .capture_sample1 (capture_sample1),
        .timing_valid    (timing_valid),
        .timing_sample0  (timing_sample0),
        .timing_sample1  (timing_sample1),
        .timing_tag0     (timing_tag0),
        .timing_tag1     (timing_tag1),
        .slicer_valid    (slicer_valid),
        .slicer_sample0  (slicer_sample0),
        .slicer_sample1  (slicer_sample1),
        .slicer_level0   (slicer_level0),
        .slicer_level1   (slicer_level1),
        .slicer_tag0     (slicer_tag0),
        .slicer_tag1     (slicer_tag1),
        .frequency_word  (frequency_word),
        .timing_busy     (timing_busy)
    );

    rdc_equalizer #(
        .TAPS (TAPS)
    ) u_equalizer (
        .clk            (clk),
        .rst_n          (rst_n),
        .soft_rst_n     (soft_rst_n),
        .read_active    (read_active),
        .adapt_enable   (1'b0),
        .preset_valid   (preset_valid),
        .preset_index   (preset_index),
        .preset_data    (preset_data),
        .timing_valid   (timing_valid),
        .timing_sample0 (timing_sample0),
        .timing_sample1 (timing_sample1),
        .timing_tag0    (timing_tag0),
        .timing_tag1    (timing_tag1),
        .slicer_valid   (slicer_valid),
        .slicer_sample0 (slicer_sample0),
        .slicer_sample1 (slicer_sample1),
        .slicer_level0  (slicer_level0),
        .slicer_level1  (slicer_level1),
        .slicer_tag0    (slicer_tag0),
        .slicer_tag1    (slicer_tag1),
        .pair_valid     (pair_valid),
        .pair_sample0   (pair_sample0),
        .pair_sample1   (pair_sample1),
        .final_valid    (1'b0),
        .final_bits     (2'b00),
        .final_step     (9'd0),
        .tap_select     (4'd0),
        .tap_value      (tap_value),
        .bist_select    (1'b0),
        .bist_write     (1'b0),
        .bist_read      (1'b0),
        .bist_address   (8'd0),
        .bist_pattern   (1'b0),
        .delay_mismatch (delay_mismatch),
        .equalizer_busy (equalizer_busy)
    );

    // Clock at 133.33 MHz
    initial begin
        clk = 1'b0;
        forever #3.75 clk = ~clk;
    end

    int errors;
    int cycle;
    int proportional_shift;
    int integral_shift;
    int random_state;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int next_random(input int span);
        random_state = random_state * 1103515245 + 12345;
        return ((random_state >>> 8) & 32'h7fffff) % span;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic preset_write(input int index, input int data);
        @(negedge clk);
        preset_valid = 1'b1;
        preset_index = 5'(index);
        preset_data  = 32'(data);
        @(negedge clk);
        preset_valid = 1'b0;
    endtask

    // Channel bits, d=1 run-length limited
    int bits [];

    task automatic make_bits(input int count);
        int level;
        int run;
        bits = new[count];
        level = next_random(2);
        run = 0;
        for (int k = 0; k < count; k++) begin
            if (run == 0) begin
                run = 2 + next_random(5);
                level = 1 - level;
            end
            bits[k] = level;
            run--;
        end
    endtask

    function automatic int target_at(input int k);
        int sum;
        sum = 0;
        for (int m = -2; m <= 2; m++) begin
            int index;
            int weight;
            index = k + m;
            weight = (m == -2 || m == 2) ? 1 : 2;
            if (index >= 0 && index < bits.size()) begin
                sum += weight * (2 * bits[index] - 1);
            end else begin
                sum -= weight;
            end
        end
        return 12 * sum;
    endfunction

    // Band-limited PR(1,2,2,2,1) waveform at a bit position
    function automatic real waveform(input real position);
        real total;
        int centre;
        total = 0.0;
        centre = int'($floor(position));
        for (int k = centre - SINC_REACH; k <= centre + SINC_REACH; k++) begin
            real offset;
            real sinc;
            real window;
            offset = position - real'(k);
            if (offset > -1.0e-9 && offset < 1.0e-9) begin
                sinc = 1.0;
            end else begin
                sinc = $sin(PI * offset) / (PI * offset);
            end
            window = 0.5 + 0.5 * $cos(PI * offset / real'(SINC_REACH + 1));
            total += real'(target_at(k)) * sinc * window;
        end
        return total;
    endfunction

    function automatic int adc_sample(input int index, input real step, input real phase);
        real value;
        value = AMPLITUDE * waveform(real'(index) / step + phase) + 0.5;
        if (value > 127.0) begin
            return 127;
        end
        if (value < -128.0) begin
            return -128;
        end
        return int'($floor(value));
    endfunction

    // Loop latency, measured beside the assertion in the timing unit
    int latency_checks;
    int latency_worst;
    int latency_limit;

    always @(posedge clk) begin
        if (rst_n && dut.kick_valid) begin
            int latency;
            latency = int'(4'(dut.cycle_count - dut.kick_tag)) + 1;
            latency_checks++;
            if (latency > latency_worst) begin
                latency_worst = latency;
            end
            if (latency > latency_limit) begin
                fail($sformatf("loop latency %0d cycles, limit %0d", latency, latency_limit));
            end
        end
    end

    // Interface rules and lock statistics
    bit   measuring;
    int   words_in;
    int   samples_out;
    real  squared_error;
    int   error_count;
    int   slicer_count;
    bit   previous_empty;

    always @(negedge clk) begin
        if (rst_n) begin
            if ($isunknown({timing_valid, timing_sample0, timing_sample1, timing_tag0, timing_tag1,
                            frequency_word, timing_busy, slicer_valid, pair_valid, equalizer_busy})) begin
                fail("unknown value on an output");
            end
            if (timing_valid == 2'b10) begin
                fail("timing lane 1 valid without lane 0");
            end
            if (timing_valid != 2'b00) begin
                samples_out += timing_valid[1] ? 2 : 1;
            end
            if (measuring) begin
                if (slicer_valid[0]) begin
                    squared_error += real'(($signed(slicer_sample0) - $signed(slicer_level0)) ** 2);
                    error_count++;
                end
                if (slicer_valid[1]) begin
                    squared_error += real'(($signed(slicer_sample1) - $signed(slicer_level1)) ** 2);
                    error_count++;
                end
            end
        end
    end

    // One read at a given bit rate and offset
    // The NCO starts on input sample -2, so an offset of zero puts its first sample near a bit centre.
    // Starts near half a bit are avoided because the decision-directed detector also settles there.
    task automatic run_read(input string name, input int step_code, input real offset_ppm, input real offset,
                            input int words);
        real step_nominal;
        real step_true;
        real expected_word;
        real rms;
        real frequency_miss;
        real phase;
        int  sample_index;
        int  lanes_before;
        int  lanes_after;
        int  frequency_sum;
        int  frequency_count;
        step_nominal = real'(step_code) / 4194304.0;
        step_true = step_nominal * (1.0 + offset_ppm * 1.0e-6);
        expected_word = (step_true - step_nominal) * 4194304.0 / 256.0;
        phase = 2.0 / step_true + offset;
        $display("%s: step %f, offset %0.0f ppm and %0.2f bit, %0d words", name, step_nominal, offset_ppm, offset, words);
        make_bits(int'(real'(2 * words) / step_true) + 64);
        preset_write(20, step_code);
        preset_write(21, proportional_shift | (integral_shift << 8));
        for (int i = 0; i < 9; i++) begin
            preset_write(11 + i, int'($floor(AMPLITUDE * real'(24 * i - 96) + 0.5)) & 8'hff);
        end
        for (int i = 0; i < TAPS; i++) begin
            preset_write(i, (i == MAIN) ? 64 : 0);
        end
        @(negedge clk);
        read_active = 1'b1;
        loop_enable = 1'b1;
        measuring = 1'b0;
        squared_error = 0.0;
        error_count = 0;
        words_in = 0;
        samples_out = 0;
        frequency_sum = 0;
        frequency_count = 0;
        sample_index = 0;
        previous_empty = 1'b0;
        for (int n = 0; words_in < words; n++) begin
            bit empty;
            empty = !previous_empty && next_random(3) == 0;
            previous_empty = empty;
            capture_valid = !empty;
            if (!empty) begin
                capture_sample0 = 8'(adc_sample(sample_index, step_true, phase));
                capture_sample1 = 8'(adc_sample(sample_index + 1, step_true, phase));
                sample_index += 2;
                words_in++;
            end
            if (words_in == words / 2) begin
                measuring = 1'b1;
            end
            if (measuring) begin
                frequency_sum += int'($signed(frequency_word));
                frequency_count++;
            end
            if (words_in % 2000 == 0 && !empty) begin
                $display("%s: %0d words, frequency word %0d", name, words_in, $signed(frequency_word));
            end
            @(negedge clk);
        end
        capture_valid = 1'b0;
        repeat (12) @(negedge clk);
        measuring = 1'b0;
        read_active = 1'b0;
        if (timing_busy || equalizer_busy) begin
            fail("busy after the input stopped");
        end
        rms = (error_count > 0) ? $sqrt(squared_error / real'(error_count)) : 999.0;
        $display("%s: rms distance to the nearest level %0.2f over %0d samples", name, rms, error_count);
        $display("%s: frequency word %0.1f on average, %0.1f expected", name,
                 real'(frequency_sum) / real'(frequency_count), expected_word);
        $display("%s: %0d bit samples from %0d input samples (%0.5f per sample, %0.5f expected)", name,
                 samples_out, 2 * words_in, real'(samples_out) / real'(2 * words_in), 1.0 / step_true);
        if (rms > 2.0) begin
            fail($sformatf("%s: loop did not lock", name));
        end
        frequency_miss = real'(frequency_sum) / real'(frequency_count) - expected_word;
        if (frequency_miss * frequency_miss > (0.3 * expected_word) ** 2 + 4.0) begin
            fail($sformatf("%s: frequency integrator off", name));
        end
        repeat (4) @(negedge clk);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        random_state = SEED;
        if ($value$plusargs("seed=%d", random_state)) begin
            $display("timing_tb: seed from the command line");
        end
        proportional_shift = 7;
        integral_shift = 15;
        if ($value$plusargs("kp=%d", proportional_shift)) begin
            $display("timing_tb: kp shift from the command line");
        end
        if ($value$plusargs("ki=%d", integral_shift)) begin
            $display("timing_tb: ki shift from the command line");
        end
        latency_checks = 0;
        latency_worst = 0;
        latency_limit = 10;
        if ($value$plusargs("latency_limit=%d", latency_limit)) begin
            $display("timing_tb: latency limit %0d from the command line", latency_limit);
        end
        rst_n = 1'b0;
        soft_rst_n = 1'b1;
        read_active = 1'b0;
        loop_enable = 1'b0;
        preset_valid = 1'b0;
        preset_index = '0;
        preset_data = '0;
        capture_valid = 1'b0;
        capture_sample0 = '0;
        capture_sample1 = '0;
        measuring = 1'b0;
        $display("timing_tb: TAPS %0d, seed %0d", TAPS, random_state);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        run_read("190 Mb/s", 24'h435e51, 300.0, 0.2, 12000);
        run_read("110 Mb/s", 24'h745d17, -400.0, -0.2, 12000);

        $display("timing_tb: %0d loop updates checked, worst latency %0d cycles", latency_checks, latency_worst);
        if (latency_checks < 10000) begin
            fail("too few loop updates checked");
        end
        if (errors == 0) begin
            $display("timing_tb: PASS");
        end else begin
            $error("timing_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("timing_tb: timeout");
        $finish;
    end

endmodule
