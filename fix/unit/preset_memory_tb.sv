// Preset memory wrapper testbench

module preset_memory_tb;

    logic clk = 1'b0;

    always #3.75 clk = ~clk;

    logic        rst_n = 1'b1;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  address = '0;
    logic [31:0] write_data = '0;
    logic [31:0] read_data;
    logic        bist_select = 1'b0;
    logic        bist_write = 1'b0;
    logic        bist_read = 1'b0;
    logic [7:0]  bist_address = '0;
    logic        bist_pattern = 1'b0;
    logic        bist_mismatch;

    rdc_sram_1p256x32 dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (enable),
        .write         (write),
        .address       (address),
        .write_data    (write_data),
        .read_data     (read_data),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (bist_mismatch)
    );

    // Reference of the array and the read pipeline
    // A read accepted at one edge shows on read_data after the third edge, and read_data then
    // holds until the next read lands or a reset clears it.
    logic [31:0] contents [256];
    logic [1:0]  read_stage = '0;
    logic [31:0] read_word [2];
    logic        checking = 1'b0;
    logic [31:0] expected = '0;
    int          errors = 0;
    int          reads_landed = 0;
    int          mismatches = 0;

    task automatic fail(input string message);
        errors++;
        $error("preset_memory_tb: %s", message);
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= '0;
            expected   <= '0;
        end else begin
            if (read_stage[1]) begin
                expected <= read_word[1];
                reads_landed++;
            end
            read_stage   <= {read_stage[0], 1'b0};
            read_word[1] <= read_word[0];
            if (!bist_select && enable && !write) begin
                read_stage[0] <= 1'b1;
                read_word[0]  <= contents[address];
            end else if (bist_select && bist_read && !bist_write) begin
                read_stage[0] <= 1'b1;
                read_word[0]  <= contents[bist_address];
            end
            if (!bist_select && enable && write) begin
                contents[address] <= write_data;
            end else if (bist_select && bist_write) begin
                contents[bist_address] <= {32{bist_pattern}};
            end
        end
    end

    // Compare every cycle after the first reset, away from the edges
    always @(negedge clk) begin
        if (checking) begin
            if (read_data !== expected) begin
                fail($sformatf("read_data %h, expected %h", read_data, expected));
            end
            if (bist_mismatch === 1'b1) begin
                mismatches++;
            end else if (bist_mismatch !== 1'b0) begin
                fail("bist_mismatch unknown");
            end
        end
    end

    // Function port accesses, driven on the falling edge
    task automatic idle(input int count);
        repeat (count) begin
            @(negedge clk);
            enable = 1'b0;
            write  = 1'b0;
        end
    endtask

    task automatic write_word(input logic [7:0] where, input logic [31:0] data);
        @(negedge clk);
        enable     = 1'b1;
        write      = 1'b1;
        address    = where;
        write_data = data;
    endtask

    task automatic read_word_at(input logic [7:0] where);
        @(negedge clk);
        enable     = 1'b1;
        write      = 1'b0;
        address    = where;
        write_data = $urandom;
    endtask

    // Test port accesses
    task automatic bist_access(input logic do_write, input logic [7:0] where, input logic pattern);
        @(negedge clk);
        enable       = 1'b0;
        if (!bist_select) begin
            bist_select = 1'b1;
            @(negedge clk);
        end
        bist_write   = do_write;
        bist_read    = ~do_write;
        bist_address = where;
        bist_pattern = pattern;
        @(negedge clk);
        bist_write   = 1'b0;
        bist_read    = 1'b0;
    endtask

    task automatic pulse_reset();
        @(negedge clk);
        enable = 1'b0;
        write  = 1'b0;
        rst_n  = 1'b0;
        #20;
        rst_n  = 1'b1;
    endtask

    logic [7:0] where;
    int         landed;

    initial begin
        $display("preset_memory_tb: reset");
        #10;
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        checking = 1'b1;
        idle(4);

        $display("preset_memory_tb: write every word, read back in address order");
        for (int word = 0; word < 256; word++) begin
            write_word(word[7:0], {$urandom} ^ {word[7:0], 24'h5a_c300});
        end
        idle(2);
        for (int word = 0; word < 256; word++) begin
            read_word_at(word[7:0]);
        end
        idle(6);

        $display("preset_memory_tb: random reads, writes and idle cycles");
        for (int access = 0; access < 2000; access++) begin
            where = $urandom % 256;
            case ($urandom % 4)
                0: write_word(where, $urandom);
                1: idle(1 + $urandom % 3);
                default: read_word_at(where);
            endcase
        end
        idle(6);

        $display("preset_memory_tb: read data cleared by reset and held until the next read");
        for (int trial = 0; trial < 8; trial++) begin
            write_word(8'(trial * 17), 32'hffff_0000 | trial);
            read_word_at(8'(trial * 17));
            idle(5);
            if (read_data != (32'hffff_0000 | trial)) begin
                fail($sformatf("read %0d did not land", trial));
            end
            pulse_reset();
            idle(3 + trial);
            for (int access = 0; access < 4; access++) begin
                write_word(8'(trial * 17 + access + 1), $urandom);
            end
            idle(4);
            if (read_data != '0) begin
                fail($sformatf("read_data %h after reset and writes, before any read", read_data));
            end
            read_word_at(8'(trial * 17));
            idle(5);
        end

        $display("preset_memory_tb: test port writes and compares");
        mismatches = 0;
        bist_access(1'b1, 8'h3c, 1'b1);
        bist_access(1'b0, 8'h3c, 1'b1);
        bist_access(1'b1, 8'hc3, 1'b0);
        bist_access(1'b0, 8'hc3, 1'b0);
        idle(6);
        if (mismatches != 0) begin
            fail($sformatf("%0d mismatches on matching patterns", mismatches));
        end
        bist_access(1'b0, 8'h3c, 1'b0);
        idle(6);
        if (mismatches != 1) begin
            fail($sformatf("%0d mismatch pulses for one wrong pattern, expected 1", mismatches));
        end
        bist_select = 1'b0;
        idle(4);

        landed = reads_landed;
        $display("preset_memory_tb: %0d reads landed", landed);
        if (landed < 1200) begin
            fail("too few reads reached the output");
        end

        if (errors == 0) begin
            $display("preset_memory_tb: PASS");
        end else begin
            $fatal(1, "preset_memory_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #1ms;
        $fatal(1, "preset_memory_tb: FAIL, watchdog");
    end

endmodule
