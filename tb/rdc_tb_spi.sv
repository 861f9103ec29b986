// SPI controller for the testbench

`timescale 1ns / 1ps

module rdc_tb_spi (
    output logic spi_sclk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

  // 25 MHz, mode 0, with the specification's 22 ns from chip select to edge 0
  localparam real HALF_PERIOD = 20.0;
  localparam real SELECT_LEAD = 22.0;

  // Chip select stays high for at least one period between frames
  realtime frame_end;
  int frames;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frame_end = 0.0;
    frames = 0;
  end

  // Shift one frame of length bits, MSB first, and return the bits that the
  // controller samples on MISO at rising edges 16..31. cs_delay is the time
  // from the last falling sclk edge to spi_cs_n rising.
  task automatic frame(input logic [63:0] data, input int length, output logic [15:0] miso_word,
                       input real cs_delay = 0.0, input real lead = SELECT_LEAD);
    logic [31:0] sampled;
    realtime gap;
    sampled = '0;
    gap = $realtime - frame_end;
    if (gap < 2.0 * HALF_PERIOD) #(2.0 * HALF_PERIOD - gap);
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      spi_mosi = data[length-1-bit_index];
      if (bit_index == 0) #(lead);
      else #(HALF_PERIOD);
      if (bit_index < 32) sampled[31-bit_index] = spi_miso;
      spi_sclk = 1'b1;
      #(HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    if (cs_delay > 0.0) #(cs_delay);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frame_end = $realtime;
    frames++;
    miso_word = sampled[15:0];
  endtask

  // Open and close chip select without clocking a bit
  task automatic select_pulse();
    #(2.0 * HALF_PERIOD);
    spi_cs_n = 1'b0;
    #(2.0 * HALF_PERIOD);
    spi_cs_n = 1'b1;
    frame_end = $realtime;
  endtask

  // Bad inputs for the crossing checks
  // A rising edge while spi_cs_n is high, between two frames
  task automatic stray_edge();
    #(2.0 * HALF_PERIOD);
    spi_sclk = 1'b1;
    #(HALF_PERIOD);
    spi_sclk = 1'b0;
    #(2.0 * HALF_PERIOD);
    frame_end = $realtime;
  endtask

  // A read whose edges 8 to 15 come at 2 ns, so that edge 15 loads the read
  // word too soon after the chip has written it
  task automatic fast_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] data;
    logic [31:0] sampled;
    data = {1'b0, address, 8'h00, 16'h0000};
    sampled = '0;
    #(2.0 * HALF_PERIOD);
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      spi_mosi = data[31-bit_index];
      #(bit_index == 0 ? SELECT_LEAD : bit_index >= 8 && bit_index <= 15 ? 1.0 : HALF_PERIOD);
      sampled[31-bit_index] = spi_miso;
      spi_sclk = 1'b1;
      #(bit_index >= 8 && bit_index <= 15 ? 1.0 : HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frame_end = $realtime;
    frames++;
    value = sampled[15:0];
  endtask

  // The earliest chip select: spi_cs_n rises with the last falling edge,
  // half a period after the last rising edge.
  task automatic write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    frame({32'h0, 1'b1, address, 8'h00, value}, 32, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] value);
    frame({32'h0, 1'b0, address, 8'h00, 16'h0000}, 32, value);
  endtask

endmodule
