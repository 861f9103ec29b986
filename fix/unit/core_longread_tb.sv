// Core long read at 11 taps

`timescale 1ns / 1ps

module core_longread_tb;

    parameter int TAPS = 11;

    localparam string CASE = "tests/cases/longread";
    localparam int CASE_TAPS = 5;
    localparam int TAP_BOUND = 4;
    localparam int FREQUENCY_BOUND = 16;
    localparam real ADC_PERIOD = 10.0;

    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] PRESET_DATA_HI = 7'h07;
    localparam logic [6:0] FREQUENCY = 7'h0B;
    localparam logic [6:0] TAP0 = 7'h10;
    localparam logic [6:0] WORK0 = 7'h20;
    localparam logic [15:0] CONTROL_DEFAULT = 16'h003C;
    localparam int WORD_MU = 24;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic rst_n;
    logic read_gate = 1'b0;
    logic gain_valid = 1'b0;
    logic [15:0] adc_data;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic [3:0] scan_out;
    logic dec_clk;
    logic [7:0] dec_data;
    logic dec_valid;
    logic [7:0] vga_gain;
    logic status;

    always #3.75 clk = ~clk;

    initial begin
        #3.4;
        forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
    end

    rdc_core #(
        .TAPS (TAPS)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_gate (read_gate),
        .adc_clk   (adc_clk),
        .adc_data  (adc_data),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0),
        .scan_out  (scan_out),
        .dec_clk   (dec_clk),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .vga_gain  (vga_gain),
        .status    (status)
    );

    rdc_tb_spi u_spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    rdc_tb_adc u_adc (
        .adc_clk    (adc_clk),
        .vga_gain   (vga_gain),
        .gain_valid (gain_valid),
        .adc_data   (adc_data)
    );

    rdc_tb_monitor u_monitor (
        .clk      (clk),
        .dec_clk  (dec_clk),
        .dec_data (dec_data),
        .dec_valid(dec_valid),
        .vga_gain (vga_gain),
        .status   (status)
    );

    int errors;
    logic [31:0] info [0:15];
    logic [31:0] sent_words [0:4095];
    logic [31:0] record [0:31];
    int preset_taps [TAPS];
    int sent_count;
    int preamble;
    int postamble;
    int segment_bits;
    int segment_samples;
    real expected_frequency;

    task automatic fail(input string message);
        errors++;
        $display("%0t FAIL %s", $time, message);
    endtask

    function automatic bit sent_bit(input int index);
        return sent_words[index >> 5][index & 31];
    endfunction

    // Working taps at 11 taps: the case's five taps, with the main tap at TAPS - 3
    function automatic logic [31:0] working_word(input int word);
        if (word < TAPS) begin
            return (word < TAPS - CASE_TAPS) ? 32'h0 : record[word - (TAPS - CASE_TAPS)];
        end
        return record[word];
    endfunction

    // Write every working word but mu_shift, which keeps its reset value
    task automatic configure();
        logic [15:0] staged;
        staged = 16'hFFFF;
        for (int word = 0; word < 32; word++) begin
            logic [31:0] value;
            if (word == WORD_MU) begin
                continue;
            end
            value = working_word(word);
            if (value[31:16] !== staged) begin
                u_spi.write(PRESET_DATA_HI, value[31:16]);
                staged = value[31:16];
            end
            u_spi.write(WORK0 + 7'(word), value[15:0]);
        end
        for (int index = 0; index < TAPS; index++) begin
            preset_taps[index] = int'($signed(working_word(index)[7:0]));
        end
    endtask

    // Taps and frequency word against their bounds
    task automatic check_state(input string what);
        logic [15:0] value;
        int now_taps [TAPS];
        string line;
        line = "";
        for (int index = 0; index < TAPS; index++) begin
            u_spi.read(TAP0 + 7'(index), value);
            now_taps[index] = int'($signed(value));
            line = {line, $sformatf(" %0d", now_taps[index])};
        end
        u_spi.read(FREQUENCY, value);
        $display("%0t core_longread: %s: taps%s, frequency word %0d", $time, what, line, $signed(value));
        for (int index = 0; index < TAPS; index++) begin
            if (index == TAPS - 2) begin
                if (now_taps[index] != preset_taps[index]) begin
                    fail($sformatf("%s: tap %0d adapted from %0d to %0d", what, index, preset_taps[index], now_taps[index]));
                end
            end else if (now_taps[index] > preset_taps[index] + TAP_BOUND || now_taps[index] < preset_taps[index] - TAP_BOUND) begin
                fail($sformatf("%s: tap %0d at %0d, preset %0d", what, index, now_taps[index], preset_taps[index]));
            end
        end
        if (real'($signed(value)) > expected_frequency + FREQUENCY_BOUND
            || real'($signed(value)) < expected_frequency - FREQUENCY_BOUND) begin
            fail($sformatf("%s: frequency word %0d, expected %0.1f", what, $signed(value), expected_frequency));
        end
    endtask

    // Every decoded bit from the end of the preamble on must equal the sent bits
    task automatic check_bits();
        logic [63:0] window;
        logic [63:0] shift;
        int position;
        int hits;
        int decoded_index;
        int sent_index;
        int last;
        position = -1;
        hits = 0;
        if (u_monitor.bit_count < preamble + 64) begin
            fail($sformatf("only %0d bits decoded", u_monitor.bit_count));
            return;
        end
        for (int index = 0; index < 64; index++) begin
            window[63-index] = u_monitor.decoded[preamble+index];
            shift[63-index] = sent_bit(index);
        end
        for (int start = 0; start + 64 <= sent_count; start++) begin
            if (shift == window) begin
                hits++;
                if (position < 0) begin
                    position = start;
                end
            end
            if (start + 64 < sent_count) begin
                shift = {shift[62:0], sent_bit(start + 64)};
            end
        end
        if (hits != 1) begin
            fail($sformatf("decoded bits from %0d match the sent bits at %0d places", preamble, hits));
            return;
        end
        last = sent_count - (postamble > 64 ? postamble : 64);
        decoded_index = preamble;
        sent_index = position;
        while (sent_index < last) begin
            if (decoded_index >= u_monitor.bit_count) begin
                fail($sformatf("decoding stops at sent bit %0d of %0d", sent_index, last));
                return;
            end
            if (u_monitor.decoded[decoded_index] != sent_bit(sent_index)) begin
                fail($sformatf("decoded bit %0d differs from sent bit %0d", decoded_index, sent_index));
                return;
            end
            decoded_index++;
            sent_index++;
        end
        $display("%0t core_longread: %0d bits match, to sent bit %0d", $time, last - position, last);
    endtask

    // Wait until no read or drain runs
    task automatic wait_idle();
        logic [15:0] value;
        forever begin
            u_spi.read(STATUS, value);
            if ((value & 16'h000F) == 16'h0000) begin
                break;
            end
        end
    endtask

    initial begin
        errors = 0;
        u_monitor.sample_delay = 7.5 / 4.0;
        $readmemh({CASE, ".info.hex"}, info);
        $readmemh({CASE, ".bits.hex"}, sent_words);
        $readmemh({CASE, ".record.hex"}, record);
        sent_count = int'(info[1]);
        preamble = int'(info[2]);
        postamble = int'(info[5]);
        segment_bits = int'(info[7]);
        segment_samples = int'(info[8]);
        expected_frequency = -real'(info[9]) * real'($signed(info[12])) * 1.0e-6 / 256.0;
        $display("core_longread: TAPS %0d, %0d data bits at %0d ppm", TAPS, segment_bits - preamble, $signed(info[12]));

        // Reset, then the empty chip-select pulse for the frame logic's clear
        // rst_n is driven here rather than at its declaration, so that the asynchronous clears see a falling edge.
        rst_n = 1'b0;
        #400.0;
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        u_spi.select_pulse();
        u_monitor.armed = 1'b1;
        gain_valid = 1'b1;

        // Configure with the case's taps widened to 11
        configure();
        u_spi.write(CONTROL, CONTROL_DEFAULT);
        check_state("before the read");

        // Read, checking the taps every 4096 bits
        u_adc.load(CASE, int'(info[0]), real'($signed(info[4])));
        u_monitor.clear();
        read_gate = 1'b1;
        u_adc.start();
        for (int position = preamble; position + 4096 < sent_count; position += 4096) begin
            wait (u_adc.running && u_adc.index >= position * segment_samples / segment_bits);
            check_state($sformatf("sent bit %0d", position));
        end
        wait (u_adc.done);
        @(posedge adc_clk);
        #2.0;
        read_gate = 1'b0;
        wait_idle();
        u_adc.stop();

        check_bits();
        check_state("after the read");
        errors += u_monitor.errors;
        if (errors == 0) begin
            $display("core_longread: PASS");
        end else begin
            $error("core_longread: FAIL, %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5000000.0;
        $error("core_longread: FAIL, watchdog");
        $finish;
    end

endmodule
