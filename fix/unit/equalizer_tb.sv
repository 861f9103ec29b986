// Equalizer unit testbench with pipelined adaptation

`timescale 1ns / 1ps

module equalizer_tb;

    parameter int TAPS = 7;
    parameter int SEED = 1;

    localparam int MAIN = TAPS - 3;
    localparam int FIXED = MAIN + 1;

    logic        clk;
    logic        rst_n;
    logic        soft_rst_n;
    logic        read_active;
    logic        adapt_enable;
    logic        preset_valid;
    logic [4:0]  preset_index;
    logic [31:0] preset_data;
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
    logic        pair_valid;
    logic [7:0]  pair_sample0;
    logic [7:0]  pair_sample1;
    logic        final_valid;
    logic [1:0]  final_bits;
    logic [8:0]  final_step;
    logic [3:0]  tap_select;
    logic [7:0]  tap_value;
    logic        bist_select;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic        bist_pattern;
    logic [1:0]  delay_mismatch;
    logic        equalizer_busy;

    rdc_equalizer #(
        .TAPS (TAPS)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .soft_rst_n     (soft_rst_n),
        .read_active    (read_active),
        .adapt_enable   (adapt_enable),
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
        .final_valid    (final_valid),
        .final_bits     (final_bits),
        .final_step     (final_step),
        .tap_select     (tap_select),
        .tap_value      (tap_value),
        .bist_select    (bist_select),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_pattern   (bist_pattern),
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
    int random_state;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reference state
    int preset_taps [TAPS];
    int levels [9];
    int inputs [$];
    int input_tags [$];
    int input_cycles [$];
    int outputs_seen;
    int pairs_seen;
    int bits [$];
    bit checking;
    int fixed_tap_changes;
    int fixed_tap_value;

    function automatic int next_random(input int span);
        random_state = random_state * 1103515245 + 12345;
        return ((random_state >>> 8) & 32'h7fffff) % span;
    endfunction

    function automatic int signed8(input logic [7:0] value);
        return int'($signed(value));
    endfunction

    function automatic int saturate8(input int value);
        if (value > 127) begin
            return 127;
        end
        if (value < -128) begin
            return -128;
        end
        return value;
    endfunction

    function automatic int floor_shift6(input int value);
        return value >>> 6;
    endfunction

    function automatic int sample_at(input int index);
        if (index < 0 || index >= inputs.size()) begin
            return 0;
        end
        return inputs[index];
    endfunction

    // Output j ends at input j and is centred two samples earlier
    function automatic int fir_reference(input int index, input int taps [TAPS]);
        int total;
        total = 0;
        for (int i = 0; i < TAPS; i++) begin
            total += taps[i] * sample_at(index - TAPS + 1 + i);
        end
        return saturate8(floor_shift6(total));
    endfunction

    function automatic int nearest_reference(input int value);
        int best;
        best = 0;
        for (int i = 1; i < 9; i++) begin
            int distance_best;
            int distance_here;
            distance_best = (value > levels[best]) ? value - levels[best] : levels[best] - value;
            distance_here = (value > levels[i]) ? value - levels[i] : levels[i] - value;
            if (distance_here < distance_best) begin
                best = i;
            end
        end
        return levels[best];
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

    task automatic load_taps(input int taps [TAPS]);
        for (int i = 0; i < TAPS; i++) begin
            preset_taps[i] = taps[i];
            preset_write(i, taps[i] & 8'hff);
        end
    endtask

    task automatic load_levels();
        for (int i = 0; i < 9; i++) begin
            preset_write(11 + i, levels[i] & 8'hff);
        end
    endtask

    task automatic start_read();
        @(negedge clk);
        read_active = 1'b0;
        @(negedge clk);
        inputs.delete();
        input_tags.delete();
        input_cycles.delete();
        bits.delete();
        outputs_seen = 0;
        pairs_seen = 0;
        read_active = 1'b1;
        @(negedge clk);
    endtask

    function automatic int current_tap(input int index);
        return signed8(dut.taps[index]);
    endfunction

    // Drive one cycle of timing samples
    task automatic drive_cycle(input int count, input int first, input int second);
        timing_valid   = (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
        timing_sample0 = 8'(first);
        timing_sample1 = 8'(second);
        timing_tag0    = 4'(cycle);
        timing_tag1    = 4'(cycle);
        if (count >= 1) begin
            inputs.push_back(first);
            input_tags.push_back(cycle % 16);
            input_cycles.push_back(cycle);
        end
        if (count == 2) begin
            inputs.push_back(second);
            input_tags.push_back(cycle % 16);
            input_cycles.push_back(cycle);
        end
    endtask

    function automatic int lane_count();
        int choice;
        choice = next_random(8);
        return (choice < 2) ? 0 : (choice < 3) ? 1 : 2;
    endfunction

    // Check slicer outputs in order
    task automatic check_output(input logic [7:0] sample, input logic [7:0] level, input logic [3:0] tag);
        int expected;
        int expected_tag;
        expected = fir_reference(outputs_seen, preset_taps);
        expected_tag = (outputs_seen >= 2) ? input_tags[outputs_seen-2] : 0;
        if (signed8(sample) != expected) begin
            fail($sformatf("output %0d is %0d, expected %0d", outputs_seen, signed8(sample), expected));
        end
        if (signed8(level) != nearest_reference(expected)) begin
            fail($sformatf("output %0d level %0d, expected %0d", outputs_seen, signed8(level), nearest_reference(expected)));
        end
        if (int'(tag) != expected_tag) begin
            fail($sformatf("output %0d tag %0d, expected %0d", outputs_seen, tag, expected_tag));
        end
        if (cycle - input_cycles[outputs_seen] != 3) begin
            fail($sformatf("output %0d after %0d cycles, expected 3", outputs_seen, cycle - input_cycles[outputs_seen]));
        end
        outputs_seen++;
    endtask

    // No output is unknown after reset
    always @(negedge clk) begin
        if (rst_n && $isunknown({slicer_valid, slicer_sample0, slicer_sample1, slicer_level0, slicer_level1,
                                 slicer_tag0, slicer_tag1, pair_valid, pair_sample0, pair_sample1, tap_value,
                                 delay_mismatch, equalizer_busy})) begin
            fail("unknown value on an output");
        end
    end

    always @(negedge clk) begin
        if (checking && rst_n) begin
            if (slicer_valid == 2'b10) begin
                fail("slicer lane 1 valid without lane 0");
            end
            if (slicer_valid[0]) begin
                check_output(slicer_sample0, slicer_level0, slicer_tag0);
            end
            if (slicer_valid[1]) begin
                check_output(slicer_sample1, slicer_level1, slicer_tag1);
            end
            if (pair_valid) begin
                int expected0;
                int expected1;
                expected0 = fir_reference(2 * pairs_seen, preset_taps);
                expected1 = fir_reference(2 * pairs_seen + 1, preset_taps);
                if (signed8(pair_sample0) != expected0 || signed8(pair_sample1) != expected1) begin
                    fail($sformatf("pair %0d is (%0d, %0d), expected (%0d, %0d)", pairs_seen,
                                   signed8(pair_sample0), signed8(pair_sample1), expected0, expected1));
                end
                pairs_seen++;
            end
        end
    end

    // Random FIR, slicer and pairing run
    task automatic run_filter(input int cycles, input int tap_span);
        int taps [TAPS];
        int value;
        $display("filter: %0d cycles, taps within +-%0d", cycles, tap_span);
        adapt_enable = 1'b0;
        for (int i = 0; i < TAPS; i++) begin
            taps[i] = next_random(2 * tap_span + 1) - tap_span;
        end
        load_taps(taps);
        value = -120;
        for (int i = 0; i < 9; i++) begin
            value = value + 1 + next_random(26);
            levels[i] = value;
        end
        load_levels();
        start_read();
        checking = 1'b1;
        for (int n = 0; n < cycles; n++) begin
            drive_cycle(lane_count(), next_random(256) - 128, next_random(256) - 128);
            @(negedge clk);
        end
        drive_cycle(0, 0, 0);
        repeat (8) @(negedge clk);
        checking = 1'b0;
        if (equalizer_busy) begin
            fail("busy after the inputs stopped");
        end
        if (outputs_seen != inputs.size()) begin
            fail($sformatf("%0d outputs for %0d inputs", outputs_seen, inputs.size()));
        end
        if (pairs_seen != inputs.size() / 2) begin
            fail($sformatf("%0d pairs for %0d inputs", pairs_seen, inputs.size()));
        end
        $display("filter: %0d outputs and %0d pairs checked", outputs_seen, pairs_seen);
    endtask

    // PR(1,2,2,2,1) sample for bit index k
    function automatic int target_for(input int k);
        int sum;
        sum = 0;
        for (int m = -2; m <= 2; m++) begin
            int weight;
            weight = (m == -2 || m == 2) ? 1 : 2;
            sum += weight * (2 * bits[k + m + 2] - 1);
        end
        return 12 * sum;
    endfunction

    // Delay line and replica checks
    int issued_steps [$];
    int replica_expected [$];
    int replica_checked;
    int delay_checked;

    always @(negedge clk) begin
        if (rst_n && read_active) begin
            // Step 0 of a read issues no delay-line read
            if (final_valid && dut.read_valid) begin
                issued_steps.push_back(int'(final_step));
            end
            if (dut.u_delay_line.read_data_valid) begin
                int step;
                int expected;
                step = issued_steps.pop_front();
                expected = ((sample_at(2 * step - 1) & 255) << 8) | (sample_at(2 * step - 2) & 255);
                if (step >= 1 && dut.u_delay_line.read_data != 16'(expected)) begin
                    fail($sformatf("delay line for step %0d gave %h, expected %h", step, dut.u_delay_line.read_data, expected));
                end
                delay_checked++;
            end
            // Sums follow the products in order, two cycles later, with the taps of the product cycle
            if (dut.u_replica_filter.loaded) begin
                int total;
                total = 0;
                for (int i = 0; i < TAPS; i++) begin
                    total += current_tap(i) * signed8(dut.u_replica_filter.delayed[TAPS-i]);
                end
                replica_expected.push_back(total);
            end
            if (dut.u_replica_filter.sum_valid && replica_expected.size() > 0) begin
                int total;
                total = replica_expected.pop_front();
                if (int'(dut.u_replica_filter.sum) != total) begin
                    fail($sformatf("replica sum %0d, expected %0d", int'(dut.u_replica_filter.sum), total));
                end
                replica_checked++;
            end
            if (current_tap(FIXED) != fixed_tap_value) begin
                fixed_tap_changes++;
            end
        end
    end

    // LMS results applied once each and in order
    // Each pushed pair's result is kept until the third pair after it is pushed, and results wait while no pair
    // comes, so the results that reach the accumulators must be the ones made, in the order made.
    logic [1:0] results_made [$];
    int results_applied;

    always @(negedge clk) begin
        if (!rst_n || dut.u_lms.restart) begin
            results_made.delete();
        end else begin
            if (dut.u_lms.result_valid) begin
                results_made.push_back({dut.u_lms.result_update, dut.u_lms.sign_negative});
            end
            if (dut.u_lms.read_data_valid && results_made.size() > 0) begin
                logic [1:0] made;
                made = results_made.pop_front();
                if ({dut.u_lms.apply_update, dut.u_lms.apply_negative && dut.u_lms.apply_update}
                        != {made[1], made[0] && made[1]}) begin
                    fail($sformatf("LMS result %0d applied as update %b negative %b, made as %b %b", results_applied,
                        dut.u_lms.apply_update, dut.u_lms.apply_negative, made[1], made[0]));
                end
                results_applied++;
            end
        end
    end

    // LMS run on a PR(1,2,2,2,1) stream with an identity solution
    task automatic run_adaptation(input int steps, input int fixed_value, output int start_error, output int end_error);
        int taps [TAPS];
        int lag;
        int sum_error;
        int count;
        lag = 40;
        $display("adaptation: %0d steps, tap %0d held at %0d", steps, FIXED, fixed_value);
        for (int i = 0; i < 9; i++) begin
            levels[i] = 24 * i - 96;
        end
        load_levels();
        for (int i = 0; i < TAPS; i++) begin
            taps[i] = 0;
        end
        taps[MAIN] = 48;
        taps[MAIN-1] = 12;
        taps[0] = -6;
        taps[TAPS-1] = 8;
        taps[FIXED] = fixed_value;
        load_taps(taps);
        preset_write(24, 1);
        start_read();
        fixed_tap_value = fixed_value;
        fixed_tap_changes = 0;
        adapt_enable = 1'b1;
        for (int k = 0; k < 2 * steps + 16; k++) begin
            bits.push_back(next_random(2));
        end
        start_error = 0;
        end_error = 0;
        sum_error = 0;
        count = 0;
        for (int n = 0; inputs.size() < 2 * steps; n++) begin
            int lanes;
            int first;
            int second;
            lanes = lane_count();
            first = target_for(inputs.size() + 2);
            second = target_for(inputs.size() + 3);
            drive_cycle(lanes, first, second);
            final_valid = 1'b0;
            if (pair_valid && pairs_seen >= lag) begin
                int step;
                step = pairs_seen - lag;
                final_valid = 1'b1;
                final_step  = 9'(step);
                final_bits  = {1'(bits[2 * step + 3]), 1'(bits[2 * step + 2])};
            end
            if (pair_valid) begin
                int error0;
                int error1;
                error0 = signed8(pair_sample0) - target_for(2 * pairs_seen);
                error1 = signed8(pair_sample1) - target_for(2 * pairs_seen + 1);
                sum_error += error0 * error0 + error1 * error1;
                count += 2;
                if (count == 2000) begin
                    start_error = sum_error;
                    sum_error = 0;
                end
                pairs_seen++;
            end
            @(negedge clk);
        end
        drive_cycle(0, 0, 0);
        final_valid = 1'b0;
        end_error = sum_error * 2000 / (count - 2000);
        repeat (8) @(negedge clk);
        $display("adaptation: squared error per 2000 samples %0d at the start, %0d at the end", start_error, end_error);
        for (int i = 0; i < TAPS; i++) begin
            $display("adaptation: tap %0d preset %0d now %0d", i, taps[i], current_tap(i));
        end
        if (fixed_tap_changes != 0) begin
            fail($sformatf("tap %0d left its preset in %0d cycles", FIXED, fixed_tap_changes));
        end
        adapt_enable = 1'b0;
    endtask

    // BIST access through both delay wrappers
    task automatic run_bist();
        $display("bist: pattern write and read on both delay macros");
        @(negedge clk);
        bist_select = 1'b1;
        @(negedge clk);
        for (int pattern = 0; pattern < 2; pattern++) begin
            bist_write   = 1'b1;
            bist_address = 8'd37;
            bist_pattern = 1'(pattern);
            @(negedge clk);
            bist_write = 1'b0;
            bist_read  = 1'b1;
            @(negedge clk);
            bist_read = 1'b0;
            repeat (2) @(negedge clk);
            if (delay_mismatch != 2'b00) begin
                fail($sformatf("bist mismatch %b on a matching read", delay_mismatch));
            end
            bist_read    = 1'b1;
            bist_pattern = 1'(1 - pattern);
            @(negedge clk);
            bist_read = 1'b0;
            repeat (3) @(negedge clk);
            if (delay_mismatch != 2'b11) begin
                fail($sformatf("bist mismatch %b on a differing read", delay_mismatch));
            end
            @(negedge clk);
        end
        bist_select = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    // Macros stay disabled without an access
    int quiet_cycles;

    always @(negedge clk) begin
        if (!rst_n || read_active || bist_select || timing_valid != 2'b00 || final_valid) begin
            quiet_cycles = 0;
        end else begin
            quiet_cycles++;
        end
        if (quiet_cycles >= 6) begin
            if (dut.u_delay_line.u_delay0.u_macro.A_MEN || dut.u_delay_line.u_delay0.u_macro.B_MEN
                || dut.u_delay_line.u_delay1.u_macro.A_MEN || dut.u_delay_line.u_delay1.u_macro.B_MEN) begin
                fail("delay macro enabled while idle");
            end
        end
    end

    initial begin
        int start_error;
        int end_error;
        int improvement_needed;
        errors = 0;
        cycle = 0;
        random_state = SEED;
        if ($value$plusargs("seed=%d", random_state)) begin
            $display("equalizer_tb: seed from the command line");
        end
        checking = 1'b0;
        rst_n = 1'b0;
        soft_rst_n = 1'b1;
        read_active = 1'b0;
        adapt_enable = 1'b0;
        preset_valid = 1'b0;
        preset_index = '0;
        preset_data = '0;
        timing_valid = 2'b00;
        timing_sample0 = '0;
        timing_sample1 = '0;
        timing_tag0 = '0;
        timing_tag1 = '0;
        final_valid = 1'b0;
        final_bits = '0;
        final_step = '0;
        tap_select = '0;
        bist_select = 1'b0;
        bist_write = 1'b0;
        bist_read = 1'b0;
        bist_address = '0;
        bist_pattern = 1'b0;
        $display("equalizer_tb: TAPS %0d, seed %0d", TAPS, random_state);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Reset taps and tap readout
        for (int i = 0; i < 16; i++) begin
            tap_select = 4'(i);
            #1;
            if (signed8(tap_value) != ((i == MAIN) ? 64 : 0)) begin
                fail($sformatf("reset tap %0d reads %0d", i, signed8(tap_value)));
            end
        end

        run_filter(3000, 127);
        run_filter(3000, 24);

        run_adaptation(6000, 0, start_error, end_error);
        if (replica_checked < 100 || delay_checked < 1000) begin
            fail($sformatf("only %0d replica sums and %0d delay reads checked", replica_checked, delay_checked));
        end
        if (end_error * 4 > start_error) begin
            fail("adaptation did not cut the error by four");
        end
        if (current_tap(MAIN) <= 48 || current_tap(MAIN-1) >= 12 || current_tap(0) <= -6 || current_tap(TAPS-1) >= 8) begin
            fail("taps did not move toward the identity");
        end
        if (results_applied < 1000) begin
            fail($sformatf("only %0d LMS results applied", results_applied));
        end
        $display("adaptation: %0d delay reads, %0d replica sums and %0d LMS results checked", delay_checked,
            replica_checked, results_applied);

        run_adaptation(3000, 6, start_error, end_error);

        // Soft reset returns the working taps
        @(negedge clk);
        soft_rst_n = 1'b0;
        @(negedge clk);
        soft_rst_n = 1'b1;
        @(negedge clk);
        for (int i = 0; i < 16; i++) begin
            tap_select = 4'(i);
            #1;
            if (signed8(tap_value) != ((i < TAPS) ? preset_taps[i] : 0)) begin
                fail($sformatf("tap %0d reads %0d after soft reset, preset %0d", i, signed8(tap_value),
                               (i < TAPS) ? preset_taps[i] : 0));
            end
        end

        read_active = 1'b0;
        repeat (4) @(negedge clk);
        run_bist();

        if (errors == 0) begin
            $display("equalizer_tb: PASS");
        end else begin
            $error("equalizer_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("equalizer_tb: timeout");
        $finish;
    end

endmodule
