// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam real CLK_PERIOD = 40.0;
    localparam int MARKER_BITS = 32;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [3:0]  scan_in = '0;
    wire  [3:0]  scan_out;
    wire  [7:0]  vga_gain;
    wire  [7:0]  dec_data;
    wire         dec_clk;
    wire         dec_valid;
    wire         spi_miso;
    wire         status;

    // Shift mode, with every domain on clk through the test muxes
    holmium_rdc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_gate (1'b0),
        .vga_gain  (vga_gain),
        .adc_clk   (1'b0),
        .adc_data  (16'h0000),
        .dec_clk   (dec_clk),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .scan_out  (scan_out),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .status    (status),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    int length [CHAINS];
    int cycles;
    int checked [CHAINS];
    int errors [CHAINS];

    // Pattern bit of a chain at a shift cycle
    // A walking one and a walking zero mark the exact length. The rest repeats 0011, shifted by
    // one bit a chain, so that a short between two chains shows.
    function automatic logic pattern(input int chain, input int index);
        if (index < MARKER_BITS / 2) begin
            return index == chain + 1;
        end else if (index < MARKER_BITS) begin
            return index != MARKER_BITS / 2 + chain + 1;
        end else begin
            return logic'(((index + chain) / 2) % 2);
        end
    endfunction

    initial begin
        // Read the chain lengths of the flow's report
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan: FAILED, no length for chain %0d (+chain_length%0d=N)", chain, chain);
            end
            $display("scan: chain %0d expected with %0d flops", chain, length[chain]);
            cycles = length[chain] * 2 + MARKER_BITS > cycles ? length[chain] * 2 + MARKER_BITS : cycles;
            checked[chain] = 0;
            errors[chain] = 0;
        end

        // Reset through the pad, which test mode takes past the synchronizer
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        $display("scan: reset released, shifting %0d cycles", cycles);

        // Shift, and compare each bit exactly the chain length later
        // Inputs change and outputs are sampled at the falling edge, half a period from both
        // the capturing edge and the launching edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = cycle - length[chain];
                if (index >= 0 && index < length[chain] + MARKER_BITS) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern(chain, index)) begin
                        errors[chain]++;
                        if (errors[chain] <= 5) begin
                            $error("scan: chain %0d bit %0d: scan_out %b, expected %b (cycle %0d)",
                                   chain, index, scan_out[chain], pattern(chain, index), cycle);
                        end
                    end
                end
                scan_in[chain] = cycle < length[chain] + MARKER_BITS ? pattern(chain, cycle) : 1'b0;
            end
            @(negedge clk);
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops: %0d bits compared, %0d wrong", chain, length[chain],
                     checked[chain], errors[chain]);
        end
        if (errors.sum() != 0) begin
            $fatal(1, "scan: FAILED, %0d wrong bits", errors.sum());
        end
        $display("scan: PASSED, all %0d chains shift", CHAINS);
        $finish;
    end

endmodule
