// Unknown outputs after reset

`timescale 1ns / 1ps

module x_after_reset_tb;

    localparam real CLK_PERIOD  = 7.5;
    localparam real ADC_PERIOD  = 10.0;
    localparam real SCLK_PERIOD = 40.0;
    localparam real RESET_TIME  = 100.0;
    localparam int  RUN_CYCLES  = 600;
    localparam int  SPI_START   = 100;
    localparam logic [15:0] CHIP_ID = 16'h4852;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire  [3:0]  scan_out;
    wire  [7:0]  vga_gain;
    wire  [7:0]  dec_data;
    wire         dec_clk;
    wire         dec_valid;
    wire         spi_miso;
    wire         status;

    // Function mode with every input at a known level
    holmium_rdc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_gate (1'b0),
        .vga_gain  (vga_gain),
        .adc_clk   (adc_clk),
        .adc_data  (16'h0000),
        .dec_clk   (dec_clk),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .scan_out  (scan_out),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .status    (status),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;

    // Outputs under test, in the order of the report
    localparam int OUTPUTS = 7;
    localparam string NAMES [OUTPUTS] = '{"dec_clk", "dec_valid", "dec_data", "vga_gain", "status",
                                          "spi_miso", "scan_out"};
    int unknown [OUTPUTS];
    int first_cycle [OUTPUTS];
    bit checking = 1'b0;
    int cycle = 0;

    function automatic logic [7:0] output_value(input int index);
        case (index)
            0: return {7'b0, dec_clk};
            1: return {7'b0, dec_valid};
            2: return dec_data;
            3: return vga_gain;
            4: return {7'b0, status};
            5: return {7'b0, spi_miso};
            default: return {4'b0, scan_out};
        endcase
    endfunction

    // Check every output at each falling clk edge after release
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(output_value(index))) begin
                    if (unknown[index] == 0) begin
                        first_cycle[index] = cycle;
                        $error("reset: %s is %b at cycle %0d after release", NAMES[index],
                               output_value(index), cycle);
                    end
                    unknown[index]++;
                end
            end
        end
    end

    // Read one register over SPI
    task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
        logic [31:0] frame;
        frame = {1'b0, address, 8'h00, 16'h0000};
        data = '0;
        spi_cs_n = 1'b0;
        #25;
        for (int edge_index = 0; edge_index < 32; edge_index++) begin
            spi_mosi = frame[31 - edge_index];
            #(SCLK_PERIOD / 2 - 5);
            if (edge_index >= 16) begin
                data[31 - edge_index] = spi_miso;
            end
            spi_sclk = 1'b1;
            #(SCLK_PERIOD / 2);
            spi_sclk = 1'b0;
            #5;
        end
        spi_mosi = 1'b0;
        spi_cs_n = 1'b1;
        #(SCLK_PERIOD);
    endtask

    initial begin
        logic [15:0] id;
        int total;

        // Hold the pad reset for its minimum length with the clocks running
        $display("reset: rst_n low for %0.1f ns", RESET_TIME);
        #(RESET_TIME);
        rst_n = 1'b1;
        @(negedge clk);
        checking = 1'b1;
        $display("reset: released, checking outputs for %0d clk cycles", RUN_CYCLES);

        // Read the chip identifier part way through
        wait (cycle == SPI_START);
        spi_read(7'h00, id);
        $display("reset: ID reads 0x%h at cycle %0d", id, cycle);
        if (id !== CHIP_ID) begin
            $error("reset: ID reads 0x%h, expected 0x%h", id, CHIP_ID);
            total++;
        end

        wait (cycle == RUN_CYCLES);
        checking = 1'b0;

        // Report each output
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0) begin
                $display("reset: %-9s known in all %0d cycles", NAMES[index], RUN_CYCLES);
            end else begin
                $display("reset: %-9s unknown in %0d cycles, first at cycle %0d", NAMES[index],
                         unknown[index], first_cycle[index]);
            end
            total += unknown[index];
        end
        if (total != 0) begin
            $fatal(1, "reset: FAILED, %0d unknown samples or reads", total);
        end
        $display("reset: PASSED, no output unknown after reset");
        $finish;
    end

endmodule
