// Host unit testbench

module host_tb;

    localparam real SCLK_HALF = 20.0;

    // Core clock, reset and root gates, as in the core
    logic clk = 1'b0;

    always #3.75 clk = ~clk;

    logic       rst_pad_n = 1'b1;
    logic       core_rst_n;
    logic [4:0] unit_clock_enable;
    logic       equalizer_clk;
    logic       detector_clk;
    logic       bist_clk;

    rdc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pad_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    rdc_clock_gate u_gate_equalizer (
        .clk         (clk),
        .enable      (unit_clock_enable[2]),
        .test_enable (1'b0),
        .gated_clk   (equalizer_clk)
    );

    rdc_clock_gate u_gate_detector (
        .clk         (clk),
        .enable      (unit_clock_enable[3]),
        .test_enable (1'b0),
        .gated_clk   (detector_clk)
    );

    rdc_clock_gate u_gate_bist (
        .clk         (clk),
        .enable      (unit_clock_enable[4]),
        .test_enable (1'b0),
        .gated_clk   (bist_clk)
    );

    // Host ports
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic        read_gate = 1'b0;
    logic        read_active;
    logic        drain_active;
    logic        capture_enable;
    logic        datapath_reset_n;
    logic        capture_reset_n;
    logic        adapt_enable;
    logic        agc_enable;
    logic        baseline_enable;
    logic        timing_loop_enable;
    logic        preset_valid;
    logic [4:0]  preset_index;
    logic [31:0] preset_data;
    logic        detector_drained = 1'b0;
    logic        capture_busy = 1'b0;
    logic        fifo_overflow = 1'b0;
    logic [7:0]  gain_code = 8'ha7;
    logic [7:0]  baseline_offset = 8'hf3;
    logic [15:0] frequency_word = 16'hbeef;
    logic [3:0]  hangup_moves = 4'h0;
    logic        hangup_false_lock = 1'b0;
    logic        hangup_done = 1'b0;
    logic [3:0]  tap_select;
    logic [7:0]  tap_value;
    logic        bist_select;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic        bist_pattern;
    logic [3:0]  survivor_mismatch;
    logic [1:0]  delay_mismatch;
    logic        status_bit;

    // Equalizer tap mux stand-in
    function automatic logic [7:0] tap_model(input logic [3:0] index);
        return index[0] ? 8'hc0 + 8'(index) : 8'h10 + 8'(index);
    endfunction

    assign tap_value = tap_select <= 4'd10 ? tap_model(tap_select) : 8'h00;

    rdc_host dut (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .bist_clk           (bist_clk),
        .test_mode          (1'b0),
        .spi_sclk           (spi_sclk),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_rst_n_pad      (rst_pad_n),
        .spi_miso           (spi_miso),
        .read_gate          (read_gate),
        .read_active        (read_active),
        .drain_active       (drain_active),
        .capture_enable     (capture_enable),
        .datapath_reset_n   (datapath_reset_n),
        .capture_reset_n    (capture_reset_n),
        .adapt_enable       (adapt_enable),
        .agc_enable         (agc_enable),
        .baseline_enable    (baseline_enable),
        .timing_loop_enable (timing_loop_enable),
        .unit_clock_enable  (unit_clock_enable),
        .preset_valid       (preset_valid),
        .preset_index       (preset_index),
        .preset_data        (preset_data),
        .detector_drained   (detector_drained),
        .capture_busy       (capture_busy),
        .fifo_overflow      (fifo_overflow),
        .gain_code          (gain_code),
        .baseline_offset    (baseline_offset),
        .frequency_word     (frequency_word),
        .hangup_moves       (hangup_moves),
        .hangup_false_lock  (hangup_false_lock),
        .hangup_done        (hangup_done),
        .tap_select         (tap_select),
        .tap_value          (tap_value),
        .bist_select        (bist_select),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_pattern       (bist_pattern),
        .survivor_mismatch  (survivor_mismatch),
        .delay_mismatch     (delay_mismatch),
        .status_bit         (status_bit)
    );

    // Delay and survivor memories with idle function ports
    logic [15:0] delay_data0;
    logic [15:0] delay_data1;
    logic [31:0] survivor_data0;
    logic [31:0] survivor_data1;
    logic [31:0] survivor_data2;
    logic [31:0] survivor_data3;

    rdc_sram_2p256x16 u_delay0 (
        .clk (equalizer_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (16'h0000),
        .read_enable (1'b0), .read_address (8'h00), .read_data (delay_data0),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (delay_mismatch[0])
    );

    rdc_sram_2p256x16 u_delay1 (
        .clk (equalizer_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (16'h0000),
        .read_enable (1'b0), .read_address (8'h00), .read_data (delay_data1),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (delay_mismatch[1])
    );

    rdc_sram_2p256x32 u_survivor0 (
        .clk (detector_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (32'h0),
        .read_enable (1'b0), .read_address (8'h00), .read_data (survivor_data0),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (survivor_mismatch[0])
    );

    rdc_sram_2p256x32 u_survivor1 (
        .clk (detector_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (32'h0),
        .read_enable (1'b0), .read_address (8'h00), .read_data (survivor_data1),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (survivor_mismatch[1])
    );

    rdc_sram_2p256x32 u_survivor2 (
        .clk (detector_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (32'h0),
        .read_enable (1'b0), .read_address (8'h00), .read_data (survivor_data2),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (survivor_mismatch[2])
    );

    rdc_sram_2p256x32 u_survivor3 (
        .clk (detector_clk), .rst_n (core_rst_n),
        .write_enable (1'b0), .write_address (8'h00), .write_data (32'h0),
        .read_enable (1'b0), .read_address (8'h00), .read_data (survivor_data3),
        .bist_select (bist_select), .bist_write (bist_write), .bist_read (bist_read),
        .bist_address (bist_address), .bist_pattern (bist_pattern), .bist_mismatch (survivor_mismatch[3])
    );

    // Error count
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $error("host_tb: %s", message);
    endtask

    task automatic expect_equal(input string name, input logic [31:0] got, input logic [31:0] expected);
        if (got !== expected) begin
            fail($sformatf("%s is %h, expected %h", name, got, expected));
        end
    endtask

    // Preset bus monitor
    logic [31:0] bus_word [32];
    int          bus_count [32];
    int          bus_total = 0;

    task automatic clear_bus();
        for (int index = 0; index < 32; index++) begin
            bus_word[index]  = '0;
            bus_count[index] = 0;
        end
        bus_total = 0;
    endtask

    always @(negedge clk) begin
        if (preset_valid === 1'b1) begin
            bus_word[preset_index]  = preset_data;
            bus_count[preset_index] = bus_count[preset_index] + 1;
            bus_total++;
            if (unit_clock_enable[3:0] !== 4'hf) begin
                fail("preset word sent with a unit clock stopped");
            end
        end
    end

    // Sequencer monitor
    int  load_cycles = 0;
    int  bist_cycles = 0;
    int  read_cycles = 0;
    logic read_during_activity = 1'b0;
    logic reset_released = 1'b0;

    // The gates are open through reset and take their state one edge after it ends
    always @(negedge clk) begin
        reset_released <= core_rst_n;
    end

    always @(negedge clk) begin
        if (dut.load_busy) begin
            load_cycles++;
        end
        if (dut.bist_busy) begin
            bist_cycles++;
        end
        if (read_active) begin
            read_cycles++;
        end
        if (read_active && (dut.load_busy || dut.bist_busy || drain_active)) begin
            read_during_activity = 1'b1;
        end
        if (core_rst_n && reset_released && unit_clock_enable[4] !== dut.bist_busy) begin
            fail("test clock enable differs from the test state");
        end
        if (core_rst_n && reset_released && dut.u_sequencer.state != 3'd0 && unit_clock_enable[3:0] !== 4'hf) begin
            fail("unit clocks stopped while the host is busy");
        end
        if (core_rst_n && capture_enable && !read_active) begin
            fail("capture enable differs from the read state");
        end
    end

    // Memory enables stay low while the host is quiet
    logic quiet = 1'b0;
    int   quiet_enables = 0;

    always @(negedge clk) begin
        if (quiet) begin
            if (u_delay0.u_macro.A_MEN || u_delay0.u_macro.B_MEN || u_delay1.u_macro.A_MEN || u_delay1.u_macro.B_MEN
                || u_survivor0.u_macro.A_MEN || u_survivor0.u_macro.B_MEN || u_survivor1.u_macro.A_MEN || u_survivor1.u_macro.B_MEN
                || u_survivor2.u_macro.A_MEN || u_survivor2.u_macro.B_MEN || u_survivor3.u_macro.A_MEN || u_survivor3.u_macro.B_MEN
                || dut.u_preset0.u_macro.A_MEN || dut.u_preset1.u_macro.A_MEN) begin
                quiet_enables++;
            end
            if (unit_clock_enable !== 5'b00000) begin
                fail("unit clocks running in idle");
            end
        end
    end

    // A two-port read never meets the address written in the same cycle
    int collisions = 0;

    always @(posedge detector_clk) begin
        if (u_survivor0.u_macro.A_MEN && u_survivor0.u_macro.B_MEN && u_survivor0.u_macro.A_ADDR == u_survivor0.u_macro.B_ADDR) begin
            collisions++;
        end
    end

    always @(posedge equalizer_clk) begin
        if (u_delay0.u_macro.A_MEN && u_delay0.u_macro.B_MEN && u_delay0.u_macro.A_ADDR == u_delay0.u_macro.B_ADDR) begin
            collisions++;
        end
    end

    // SPI controller, mode 0
    logic [15:0] spi_received;

    task automatic spi_frame(input int bits, input logic [63:0] frame, input real tail, input int reset_from, input int reset_to);
        spi_cs_n     = 1'b0;
        spi_received = '0;
        for (int index = 0; index < bits; index++) begin
            if (index == reset_from) begin
                rst_pad_n = 1'b0;
            end
            if (index == reset_to) begin
                rst_pad_n = 1'b1;
            end
            spi_mosi = frame[63-index];
            #(SCLK_HALF);
            if (index >= 16 && index < 32) begin
                spi_received[31-index] = spi_miso;
            end
            spi_sclk = 1'b1;
            if (index < bits - 1) begin
                #(SCLK_HALF);
                spi_sclk = 1'b0;
            end
        end
        #(tail);
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        #(2.0 * SCLK_HALF);
    endtask

    real frame_tail = SCLK_HALF;

    task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
        spi_frame(32, {1'b1, address, 8'h00, data, 32'h0}, frame_tail, -1, -1);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
        spi_frame(32, {1'b0, address, 8'h00, 16'h0000, 32'h0}, frame_tail, -1, -1);
        data = spi_received;
    endtask

    task automatic check_read(input logic [6:0] address, input logic [15:0] expected);
        logic [15:0] data;
        spi_read(address, data);
        expect_equal($sformatf("register %h", address), {16'h0, data}, {16'h0, expected});
    endtask

    task automatic status_read(output logic [15:0] value);
        spi_read(7'h02, value);
    endtask

    task automatic reset_pulse();
        @(negedge clk);
        rst_pad_n = 1'b0;
        #120;
        rst_pad_n = 1'b1;
        #100;
    endtask

    // Preset image contents
    function automatic logic [15:0] image_high(input logic [8:0] address);
        if (address[8:5] == 4'd5 || address[8:5] == 4'd9) begin
            return 16'h8000 | 16'(address);
        end
        return {8'hc3, 4'h0, address[8:5]};
    endfunction

    function automatic logic [15:0] image_low(input logic [8:0] address);
        return 16'(address * 97) ^ 16'h3c5a;
    endfunction

    task automatic write_image(input int first, input int last, input logic set_address);
        if (set_address) begin
            spi_write(7'h05, 16'(first));
        end
        for (int address = first; address <= last; address++) begin
            if (address == first || image_high(9'(address)) != image_high(9'(address - 1))) begin
                spi_write(7'h07, image_high(9'(address)));
            end
            spi_write(7'h06, image_low(9'(address)));
        end
    endtask

    task automatic check_preset_word(input int address, input logic [31:0] expected);
        logic [15:0] low;
        logic [15:0] high;
        spi_write(7'h05, 16'(address));
        spi_read(7'h06, low);
        spi_read(7'h07, high);
        expect_equal($sformatf("preset word %0d", address), {high, low}, expected);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic zone_load_and_check(input int zone);
        clear_bus();
        load_cycles = 0;
        spi_write(7'h04, 16'(zone));
        spi_write(7'h03, 16'h0001);
        wait_cycles(60);
        $display("host_tb: zone %0d load took %0d cycles, %0d bus words", zone, load_cycles, bus_total);
        if (load_cycles < 32 || load_cycles > 45) begin
            fail("zone load length outside 32 to 45 cycles");
        end
        for (int word = 0; word < 32; word++) begin
            if (bus_count[word] != 1) begin
                fail($sformatf("record word %0d sent %0d times", word, bus_count[word]));
            end
            expect_equal($sformatf("record word %0d", word), bus_word[word],
                         {image_high(9'(zone * 32 + word)), image_low(9'(zone * 32 + word))});
        end
    endtask

    task automatic run_bist(output int cycles);
        logic [15:0] status;
        bist_cycles = 0;
        spi_write(7'h03, 16'h0002);
        status_read(status);
        if (!status[3] || status[4]) begin
            fail("test not busy, or done still set, after the start");
        end
        while (dut.bist_busy) begin
            @(negedge clk);
        end
        cycles = bist_cycles;
    endtask

    task automatic wait_state(input string name, input int which, input logic level);
        int   waited = 0;
        logic current;
        do begin
            current = which == 0 ? read_active : drain_active;
            if (current !== level) begin
                @(negedge clk);
                waited++;
            end
        end while (current !== level && waited < 200);
        if (current !== level) begin
            fail($sformatf("%s did not reach %b", name, level));
        end
    endtask

    // Rising clk edges from now until read_active is seen high
    task automatic edges_to_read(output int edges);
        edges = 0;
        while (read_active !== 1'b1 && edges < 100) begin
            @(posedge clk);
            #1;
            edges++;
        end
    endtask

    // End a read through the drain
    task automatic end_read();
        read_gate = 1'b0;
        wait_state("drain_active", 1, 1'b1);
        detector_drained = 1'b1;
        wait_state("drain end", 1, 1'b0);
        detector_drained = 1'b0;
    endtask

    // Read start against the capture
    // A read starts at the third clk edge after the read gate rises: two synchronizer stages and the
    // state register. After the capture was busy or enabled it starts only once the capture has been
    // closed and empty for 15 cycles, so read_active rises at the 16th edge after capture_busy falls,
    // or after the edge at which capture_enable falls.
    localparam int QUIET_START_EDGES = 3;
    localparam int SETTLED_START_EDGES = 16;

    task automatic check_capture_wait();
        int   edges;
        logic early_read;
        logic capture_stopped;

        // Start a read on a quiet capture
        wait_cycles(20);
        read_gate = 1'b1;
        edges_to_read(edges);
        $display("host_tb: read on a quiet capture started at edge %0d", edges);
        expect_equal("edges to a read on a quiet capture", edges, QUIET_START_EDGES);
        end_read();

        // Hold the read while the capture is busy
        wait_cycles(20);
        capture_busy = 1'b1;
        wait_cycles(2);
        read_gate = 1'b1;
        early_read = 1'b0;
        capture_stopped = 1'b0;
        for (int cycle = 0; cycle < 30; cycle++) begin
            @(negedge clk);
            early_read |= read_active || dut.u_sequencer.state != 3'd0;
            capture_stopped |= unit_clock_enable[0] !== 1'b1;
        end
        if (early_read) begin
            fail("read started while the capture was busy");
        end
        if (capture_stopped) begin
            fail("capture clock stopped while the capture was busy");
        end
        capture_busy = 1'b0;
        edges_to_read(edges);
        $display("host_tb: read started at edge %0d after capture_busy fell", edges);
        expect_equal("edges from capture_busy to the read", edges, SETTLED_START_EDGES);
        end_read();

        // End a read by a datapath soft reset in the drain and raise the gate 3 cycles later
        wait_cycles(20);
        read_gate = 1'b1;
        wait_state("read_active", 0, 1'b1);
        spi_write(7'h01, 16'h003e);
        @(negedge clk);
        read_gate = 1'b0;
        while (capture_enable !== 1'b0) begin
            @(posedge clk);
            #1;
        end
        fork
            begin
                wait_cycles(1);
                read_gate = 1'b1;
            end
        join_none
        edges_to_read(edges);
        $display("host_tb: read started at edge %0d after capture_enable fell", edges);
        expect_equal("edges from capture_enable to the read", edges, SETTLED_START_EDGES);
        read_gate = 1'b0;
        wait_state("read end", 0, 1'b0);
        wait_cycles(2);
        if (drain_active) begin
            fail("drain outlasts the datapath soft reset");
        end
        spi_write(7'h01, 16'h003c);
    endtask

    // Watchdog
    initial begin
        #20ms;
        $fatal(1, "host_tb: timeout");
    end

    logic [15:0] value;
    logic [15:0] status;
    logic [7:0]  tap;
    int          cycles;

    initial begin
        // Give the reset a falling edge, which two-state simulation lacks at time zero
        $display("host_tb: reset");
        #30;
        rst_pad_n = 1'b0;
        #120;
        rst_pad_n = 1'b1;
        #50;

        $display("host_tb: first frame after reset");
        check_read(7'h00, 16'h4852);
        reset_pulse();
        spi_write(7'h04, 16'h0006);
        check_read(7'h04, 16'h0006);

        $display("host_tb: register reads");
        reset_pulse();
        quiet = 1'b1;
        check_read(7'h00, 16'h4852);
        check_read(7'h01, 16'h003c);
        check_read(7'h02, 16'h0000);
        check_read(7'h03, 16'h0000);
        check_read(7'h04, 16'h0000);
        check_read(7'h05, 16'h0000);
        check_read(7'h08, 16'h0000);
        check_read(7'h09, 16'h00a7);
        check_read(7'h0a, 16'h00f3);
        check_read(7'h0b, 16'hbeef);
        for (int index = 0; index <= 10; index++) begin
            tap = tap_model(4'(index));
            check_read(7'h10 + 7'(index), {{8{tap[7]}}, tap});
        end
        for (int address = 7'h1b; address <= 7'h1f; address++) begin
            check_read(7'(address), 16'h0000);
        end
        check_read(7'h0c, 16'h0000);
        check_read(7'h20, 16'h0000);
        check_read(7'h3f, 16'h0000);
        check_read(7'h7f, 16'h0000);
        quiet = 1'b0;
        if (!adapt_enable || !agc_enable || !baseline_enable || !timing_loop_enable || !datapath_reset_n || !capture_reset_n) begin
            fail("control outputs differ from the reset value");
        end

        $display("host_tb: register writes");
        spi_write(7'h01, 16'hffff);
        check_read(7'h01, 16'h0f3f);
        if (adapt_enable !== 1'b1 || capture_reset_n !== 1'b0 || datapath_reset_n !== 1'b0 || unit_clock_enable !== 5'b01111) begin
            fail("soft resets do not hold the unit clocks open");
        end
        spi_write(7'h01, 16'h0022);
        if (adapt_enable || agc_enable || baseline_enable || !timing_loop_enable || capture_reset_n !== 1'b1 || datapath_reset_n !== 1'b0) begin
            fail("control bits not mapped to their outputs");
        end
        spi_write(7'h01, 16'h003c);
        spi_write(7'h04, 16'hfff5);
        check_read(7'h04, 16'h0005);
        spi_write(7'h05, 16'hffff);
        check_read(7'h05, 16'h01ff);
        spi_write(7'h00, 16'h1234);
        check_read(7'h00, 16'h4852);
        spi_write(7'h08, 16'h00ff);
        check_read(7'h08, 16'h0000);
        spi_write(7'h05, 16'h0000);

        $display("host_tb: back-to-back frames at the shortest gap");
        for (int index = 0; index < 12; index++) begin
            frame_tail = (index % 2 == 0) ? 2.0 : SCLK_HALF;
            spi_write(7'h04, 16'(index));
            check_read(7'h04, 16'(index));
        end
        frame_tail = 2.0;
        for (int index = 0; index < 4; index++) begin
            spi_write(7'h05, 16'(index * 37));
            spi_write(7'h04, 16'(15 - index));
        end
        frame_tail = SCLK_HALF;
        check_read(7'h05, 16'(3 * 37));
        check_read(7'h04, 16'(12));

        $display("host_tb: short and long frames");
        spi_write(7'h04, 16'h0003);
        spi_frame(31, {1'b1, 7'h04, 8'h00, 16'h0009, 32'h0}, SCLK_HALF, -1, -1);
        spi_frame(8, {1'b1, 7'h04, 8'h00, 16'h0009, 32'h0}, SCLK_HALF, -1, -1);
        spi_frame(20, {1'b0, 7'h04, 8'h00, 16'h0000, 32'h0}, SCLK_HALF, -1, -1);
        spi_frame(1, 64'h0, SCLK_HALF, -1, -1);
        check_read(7'h04, 16'h0003);
        spi_frame(40, {1'b1, 7'h04, 8'h00, 16'h000a, 8'hff, 24'h0}, SCLK_HALF, -1, -1);
        check_read(7'h04, 16'h000a);
        spi_frame(64, {1'b0, 7'h04, 8'h00, 16'h0000, 32'hffffffff}, SCLK_HALF, -1, -1);
        expect_equal("long read", {16'h0, spi_received}, 32'h0000_000a);
        check_read(7'h04, 16'h000a);

        $display("host_tb: pad reset ending within a frame");
        spi_frame(48, {8'hff, 1'b1, 7'h04, 8'h00, 16'h0009, 24'h0}, SCLK_HALF, 2, 8);
        check_read(7'h04, 16'h0000);
        spi_frame(48, {8'h00, 1'b0, 7'h00, 8'h00, 16'h0000, 24'h0}, SCLK_HALF, 1, 8);
        if (spi_received != 16'h0000) begin
            fail("read answered in a frame that a reset interrupted");
        end
        spi_write(7'h04, 16'h0007);
        check_read(7'h04, 16'h0007);

        $display("host_tb: preset image checks");
        check_read(7'h02, 16'h0000);
        write_image(508, 511, 1'b1);
        status_read(status);
        if (status[6]) begin
            fail("presets valid after a partial image");
        end
        write_image(0, 3, 1'b1);
        write_image(508, 511, 1'b1);
        status_read(status);
        if (status[6]) begin
            fail("presets valid after a non-sequential image");
        end
        spi_write(7'h03, 16'h0001);
        status_read(status);
        if (!status[7] || status[2]) begin
            fail("zone load accepted without valid presets");
        end
        spi_write(7'h02, 16'h0080);
        check_read(7'h02, 16'h0000);

        $display("host_tb: complete preset image");
        write_image(0, 511, 1'b1);
        status_read(status);
        expect_equal("status after image", {16'h0, status}, 32'h0000_0040);
        check_read(7'h05, 16'h0000);
        spi_write(7'h01, 16'h033c);
        wait_cycles(4);
        if (status_bit !== 1'b1) begin
            fail("status pin does not show presets valid");
        end
        spi_write(7'h01, 16'h003c);
        check_preset_word(0, {image_high(0), image_low(0)});
        check_preset_word(17, {image_high(17), image_low(17)});
        check_preset_word(165, {image_high(165), image_low(165)});
        check_preset_word(511, {image_high(511), image_low(511)});

        $display("host_tb: zone loads");
        quiet = 1'b1;
        wait_cycles(20);
        quiet = 1'b0;
        zone_load_and_check(5);
        zone_load_and_check(9);
        zone_load_and_check(0);
        status_read(status);
        expect_equal("status after loads", {16'h0, status}, 32'h0000_0040);

        $display("host_tb: working register writes");
        clear_bus();
        spi_write(7'h07, 16'h1234);
        spi_write(7'h27, 16'h5678);
        spi_write(7'h07, 16'h9abc);
        spi_write(7'h3f, 16'hdef0);
        wait_cycles(4);
        expect_equal("working writes", bus_total, 2);
        expect_equal("working word 7", bus_word[7], 32'h1234_5678);
        expect_equal("working word 31", bus_word[31], 32'h9abc_def0);

        $display("host_tb: refusals during a read");
        read_gate = 1'b1;
        wait_state("read_active", 0, 1'b1);
        if (unit_clock_enable !== 5'b01111 || !capture_enable) begin
            fail("read does not open the unit clocks and the capture");
        end
        spi_write(7'h03, 16'h0001);
        spi_write(7'h03, 16'h0002);
        status_read(status);
        expect_equal("status in read", {16'h0, status}, 32'h0000_01c1);
        spi_write(7'h01, 16'h003d);
        wait_cycles(2);
        if (capture_enable || capture_reset_n || !read_active) begin
            fail("capture soft reset does not stop the capture");
        end
        spi_write(7'h01, 16'h003c);
        spi_write(7'h02, 16'h0180);

        $display("host_tb: refusals during the drain");
        read_gate = 1'b0;
        wait_state("drain_active", 1, 1'b1);
        if (capture_enable || read_active || unit_clock_enable !== 5'b01111) begin
            fail("drain state outputs wrong");
        end
        spi_write(7'h03, 16'h0001);
        spi_write(7'h03, 16'h0002);
        read_gate = 1'b1;
        wait_cycles(10);
        if (read_active) begin
            fail("read started during the drain");
        end
        status_read(status);
        expect_equal("status in drain", {16'h0, status}, 32'h0000_05c2);
        detector_drained = 1'b1;
        wait_state("deferred read_active", 0, 1'b1);
        detector_drained = 1'b0;
        read_gate = 1'b0;
        wait_state("drain_active", 1, 1'b1);
        detector_drained = 1'b1;
        wait_state("drain end", 1, 1'b0);
        detector_drained = 1'b0;
        spi_write(7'h02, 16'h0580);
        check_read(7'h02, 16'h0040);

        $display("host_tb: read gate rising during a zone load");
        read_cycles = 0;
        clear_bus();
        spi_write(7'h04, 16'h0005);
        fork
            spi_write(7'h03, 16'h0001);
            begin
                wait (dut.load_busy === 1'b1);
                read_gate = 1'b1;
            end
        join
        wait_state("read after load", 0, 1'b1);
        expect_equal("words before the read", bus_total, 32);
        read_gate = 1'b0;
        wait_state("drain_active", 1, 1'b1);
        detector_drained = 1'b1;
        wait_state("drain end", 1, 1'b0);
        detector_drained = 1'b0;
        status_read(status);
        expect_equal("status after deferred read", {16'h0, status}, 32'h0000_0440);
        spi_write(7'h02, 16'h0400);

        $display("host_tb: read start after the capture settles");
        check_capture_wait();

        // Legal SPI timing cannot place a write inside a load, so the load is stretched here
        $display("host_tb: working and preset writes during a stretched zone load");
        force dut.load_busy = 1'b1;
        clear_bus();
        spi_write(7'h22, 16'h1111);
        spi_write(7'h05, 16'h0123);
        spi_write(7'h07, 16'h5555);
        spi_write(7'h06, 16'h6666);
        wait_cycles(10);
        expect_equal("preset address during load", {23'h0, dut.u_registers.preset_address}, 32'h0000_0123);
        release dut.load_busy;
        wait_cycles(10);
        expect_equal("working writes during load", bus_total, 0);
        check_read(7'h05, 16'h0124);
        status_read(status);
        expect_equal("status after stretched load", {16'h0, status}, 32'h0000_0840);
        check_preset_word(291, 32'h5555_6666);
        spi_write(7'h02, 16'h0800);

        $display("host_tb: test start during a stretched zone load");
        fork
            spi_write(7'h03, 16'h0001);
            begin
                wait (dut.u_loader.active === 1'b1);
                force dut.u_loader.step = 6'd40;
            end
        join
        spi_write(7'h03, 16'h0002);
        status_read(status);
        expect_equal("status in stretched load", {16'h0, status}, 32'h0000_0144);
        release dut.u_loader.step;
        wait (dut.load_busy === 1'b0);
        spi_write(7'h02, 16'h0100);
        check_read(7'h02, 16'h0040);

        $display("host_tb: fault-free memory test");
        quiet = 1'b1;
        wait_cycles(20);
        quiet = 1'b0;
        run_bist(cycles);
        $display("host_tb: test took %0d cycles", cycles);
        status_read(status);
        expect_equal("status after test", {16'h0, status}, 32'h0000_0010);
        check_read(7'h08, 16'h0000);
        check_preset_word(0, 32'h0);
        check_preset_word(291, 32'h0);
        check_preset_word(511, 32'h0);
        for (int address = 0; address < 256; address += 51) begin
            expect_equal("delay memory after test", {16'h0, u_delay1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]}, 32'h0);
            expect_equal("survivor memory after test", u_survivor3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address], 32'h0);
        end
        spi_write(7'h01, 16'h013c);
        wait_cycles(4);
        if (status_bit !== 1'b1) begin
            fail("status pin does not show test done");
        end
        spi_write(7'h01, 16'h003c);

        $display("host_tb: accesses during the memory test");
        spi_write(7'h07, 16'h7777);
        spi_write(7'h03, 16'h0002);
        clear_bus();
        spi_write(7'h03, 16'h0001);
        spi_read(7'h06, value);
        expect_equal("preset read during test", {16'h0, value}, 32'h0);
        spi_write(7'h05, 16'h0000);
        spi_write(7'h07, 16'h4444);
        spi_write(7'h06, 16'h4444);
        spi_write(7'h21, 16'h2222);
        read_gate = 1'b1;
        status_read(status);
        expect_equal("status during test", {16'h0, status}, 32'h0000_0c88);
        wait (dut.bist_busy === 1'b0);
        wait_state("read after test", 0, 1'b1);
        read_gate = 1'b0;
        wait_state("drain_active", 1, 1'b1);
        detector_drained = 1'b1;
        wait_state("drain end", 1, 1'b0);
        detector_drained = 1'b0;
        expect_equal("preset bus during test", bus_total, 0);
        status_read(status);
        expect_equal("status after test accesses", {16'h0, status}, 32'h0000_0c90);
        spi_write(7'h02, 16'h0c80);
        check_preset_word(0, 32'h0);
        clear_bus();
        spi_write(7'h20, 16'h0001);
        wait_cycles(4);
        expect_equal("staging kept through the test", bus_word[0], 32'h7777_0001);

        // Force wrong read data on a delay, a survivor and a preset memory while the test runs
        $display("host_tb: memory test with forced read faults");
        fork
            begin
                wait (dut.bist_busy === 1'b1);
                force u_delay1.read_data = 16'h0001;
                force u_survivor2.read_data = 32'h8000_0000;
                force dut.u_preset0.read_data = 32'h0000_0100;
            end
            run_bist(cycles);
        join
        release u_delay1.read_data;
        release u_survivor2.read_data;
        release dut.u_preset0.read_data;
        status_read(status);
        expect_equal("status after failing test", {16'h0, status}, 32'h0000_0030);
        check_read(7'h08, 16'h0064);
        spi_write(7'h01, 16'h023c);
        wait_cycles(4);
        if (status_bit !== 1'b1) begin
            fail("status pin does not show test fail");
        end
        spi_write(7'h01, 16'h003c);
        run_bist(cycles);
        check_read(7'h08, 16'h0000);
        status_read(status);
        expect_equal("status after repeated test", {16'h0, status}, 32'h0000_0010);

        $display("host_tb: presets rewritten after the test");
        write_image(0, 511, 1'b1);
        status_read(status);
        expect_equal("status after rewrite", {16'h0, status}, 32'h0000_0050);
        zone_load_and_check(9);

        $display("host_tb: overflow flag and status pin");
        @(negedge clk);
        fifo_overflow = 1'b1;
        @(negedge clk);
        fifo_overflow = 1'b0;
        status_read(status);
        expect_equal("status with overflow", {16'h0, status}, 32'h0000_0250);
        for (int select = 0; select < 16; select++) begin
            spi_write(7'h01, 16'h003c | 16'(select << 8));
            wait_cycles(3);
            case (select)
                0, 4, 5, 6: expect_equal($sformatf("status pin select %0d", select), {31'h0, status_bit}, 32'h0);
                1, 3, 7:    expect_equal($sformatf("status pin select %0d", select), {31'h0, status_bit}, 32'h1);
                2:          expect_equal($sformatf("status pin select %0d", select), {31'h0, status_bit}, 32'h0);
                default:    expect_equal($sformatf("status pin select %0d", select), {31'h0, status_bit}, 32'h0);
            endcase
        end
        spi_write(7'h01, 16'h003c);
        spi_write(7'h02, 16'h0200);
        check_read(7'h02, 16'h0050);

        $display("host_tb: %0d memory enables in idle, %0d same-address accesses", quiet_enables, collisions);
        if (quiet_enables != 0) begin
            fail("memory enabled in idle");
        end
        if (collisions != 0) begin
            fail("two-port read met the address written in the same cycle");
        end
        if (read_during_activity) begin
            fail("read active together with a load, test or drain");
        end

        if (errors == 0) begin
            $display("host_tb: PASS");
        end else begin
            $fatal(1, "host_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
