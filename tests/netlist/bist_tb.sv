// Memory BIST on the netlist

`timescale 1ns / 1ps

module bist_tb;

    localparam real CLK_PERIOD  = 7.5;
    localparam real ADC_PERIOD  = 10.0;
    localparam real SCLK_PERIOD = 40.0;
    localparam real RESET_TIME  = 100.0;
    localparam real POLL_TIME   = 2000.0;
    localparam real BIST_LIMIT  = 40000.0;
    localparam int  BIST_CYCLES = 2600;
    // The status pin follows bist_done through the select and the port register, which loads
    // on every other clk edge.
    localparam int  STATUS_LATENCY = 4;

    localparam logic [6:0] ADDRESS_ID          = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS      = 7'h02;
    localparam logic [6:0] ADDRESS_COMMAND     = 7'h03;
    localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h08;

    localparam int STATUS_BIST_BUSY = 3;
    localparam int STATUS_BIST_DONE = 4;
    localparam int STATUS_BIST_FAIL = 5;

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

    int errors = 0;
    realtime last_edge;

    // Send one frame, MSB first, and collect the read data
    // MOSI changes 5 ns after each rising edge, and MISO is sampled just before the next one.
    task automatic spi_frame(input logic [31:0] frame, output logic [15:0] data);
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
            last_edge = $realtime;
            #(SCLK_PERIOD / 2);
            spi_sclk = 1'b0;
            #5;
        end
        spi_mosi = 1'b0;
        spi_cs_n = 1'b1;
        #(SCLK_PERIOD);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] unused;
        spi_frame({1'b1, address, 8'h00, value}, unused);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame({1'b0, address, 8'h00, 16'h0000}, value);
        if ($isunknown(value)) begin
            $error("bist: register 0x%h reads %b", address, value);
            errors++;
        end
    endtask

    task automatic expect_read(input string name, input logic [6:0] address, input logic [15:0] expected);
        logic [15:0] value;
        spi_read(address, value);
        $display("bist: %s reads 0x%h", name, value);
        if (value !== expected) begin
            $error("bist: %s reads 0x%h, expected 0x%h", name, value, expected);
            errors++;
        end
    endtask

    initial begin
        logic [15:0] value;
        realtime start;
        realtime done;
        bit busy_seen;

        // Reset and check that the host answers
        #(RESET_TIME);
        rst_n = 1'b1;
        $display("bist: reset released");
        repeat (10) @(posedge clk);
        expect_read("ID", ADDRESS_ID, 16'h4852);
        expect_read("STATUS", ADDRESS_STATUS, 16'h0000);

        // Select bist_done on the status pin, with the loop enables left on, to time the run
        spi_write(ADDRESS_CONTROL, 16'h013C);

        // Start the BIST and poll STATUS until it ends
        spi_write(ADDRESS_COMMAND, 16'h0002);
        start = last_edge;
        done = 0;
        $display("bist: started at %0.0f ns", start);
        fork
            begin
                @(posedge status);
                done = $realtime;
            end
        join_none
        busy_seen = 1'b0;
        forever begin
            spi_read(ADDRESS_STATUS, value);
            $display("bist: STATUS reads 0x%h at %0.0f ns after the start", value, $realtime - start);
            busy_seen |= value[STATUS_BIST_BUSY];
            if (value[STATUS_BIST_DONE] === 1'b1 && value[STATUS_BIST_BUSY] === 1'b0) begin
                break;
            end
            if ($realtime - start > BIST_LIMIT) begin
                $fatal(1, "bist: FAILED, bist_done not set %0.0f ns after the start", BIST_LIMIT);
            end
            #(POLL_TIME);
        end

        // Check the outcome
        if (done == 0) begin
            $error("bist: status pin never rose with bist_done");
            errors++;
        end else begin
            $display("bist: status pin rose %0d clk cycles after the start", int'((done - start) / CLK_PERIOD));
            if (done - start > (BIST_CYCLES + STATUS_LATENCY) * CLK_PERIOD) begin
                $error("bist: took longer than %0d clk cycles", BIST_CYCLES);
                errors++;
            end
        end
        if (!busy_seen) begin
            $error("bist: bist_busy never read as 1");
            errors++;
        end
        if (value[STATUS_BIST_FAIL] !== 1'b0) begin
            $error("bist: bist_fail is %b", value[STATUS_BIST_FAIL]);
            errors++;
        end
        expect_read("BIST_RESULT", ADDRESS_BIST_RESULT, 16'h0000);

        if (errors != 0) begin
            $fatal(1, "bist: FAILED, %0d errors", errors);
        end
        $display("bist: PASSED, all eight memories pass March C-");
        $finish;
    end

endmodule
