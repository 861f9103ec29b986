// SPI crossing checks

`timescale 1ns / 1ps

// Held read word
// Every SPI read writes the held word in clk after its request at edge 7, and
// the frame logic loads it into the shift register at edge 15. The check fails
// a load that comes before the word was written for this read or less than one
// SPI clock period (40 ns) after the write, and a held word that changes, or
// is written again, between its write and its load. Reads in test mode, where
// clk clocks the frame logic, are counted apart and held to the same rules
// except the 40 ns.
module rdc_tb_read_word_check (
    input logic        clk,
    input logic        frame_clock,
    input logic        frame_rst_n,
    input logic        test_mode,
    input logic        read_toggle,
    input logic        write_enable,
    input logic [15:0] write_value,
    input logic [15:0] read_word,
    input logic [5:0]  bit_count,
    input logic [7:0]  command
);

  localparam logic [5:0] LOAD_EDGE = 6'd15;
  localparam real LOAD_MARGIN = 40.0;

  int reads;
  int test_mode_reads;
  int errors;
  bit requested;
  bit written;
  logic [15:0] held;
  realtime request_time;
  realtime write_time;
  realtime longest_request;
  realtime shortest;
  realtime test_mode_shortest;

  initial begin
    reads = 0;
    test_mode_reads = 0;
    errors = 0;
    requested = 1'b0;
    written = 1'b0;
    longest_request = 0.0;
    shortest = 1.0e9;
    test_mode_shortest = 1.0e9;
  end

  task automatic fail(input string message);
    errors++;
    $error("%0t read word check: %s", $time, message);
  endtask

  // Take a new request at edge 7
  always @(read_toggle) begin
    requested = 1'b1;
    written = 1'b0;
    request_time = $realtime;
  end

  // Record the write in clk
  always @(posedge clk) begin
    if (write_enable && requested) begin
      if (written) fail($sformatf("held word written again, 0x%04x after 0x%04x", write_value, held));
      written = 1'b1;
      held = write_value;
      write_time = $realtime;
      if (!test_mode && write_time - request_time > longest_request) longest_request = write_time - request_time;
    end
  end

  // Any later change before the load is a fault
  always @(read_word) begin
    if (written && $realtime > write_time)
      fail($sformatf("held word changed from 0x%04x to 0x%04x %0.1f ns after its write", held, read_word,
                     $realtime - write_time));
  end

  // Judge the load at edge 15 of a read
  always @(posedge frame_clock) begin
    if (frame_rst_n && bit_count == LOAD_EDGE && !command[7]) begin
      if (!requested || !written) begin
        fail("read word loaded before the word for this read was written");
      end else begin
        if (read_word !== held) fail($sformatf("loaded 0x%04x, written 0x%04x", read_word, held));
        if (test_mode) begin
          test_mode_reads++;
          if ($realtime - write_time < test_mode_shortest) test_mode_shortest = $realtime - write_time;
        end else begin
          reads++;
          if ($realtime - write_time < shortest) shortest = $realtime - write_time;
          if ($realtime - write_time < LOAD_MARGIN)
            fail($sformatf("held word written only %0.1f ns before its load", $realtime - write_time));
        end
      end
      requested = 1'b0;
      written = 1'b0;
    end
  end

  final begin
    $display("CROSSING read word: %0d reads checked at 40 ns (longest request to write %0.1f ns, shortest write to load %0.1f ns), %0d in test mode (%0.1f ns), %0d errors",
             reads, longest_request, reads > 0 ? shortest : 0.0, test_mode_reads,
             test_mode_reads > 0 ? test_mode_shortest : 0.0, errors);
    if (reads == 0) $error("read word check: no SPI read was checked");
  end

endmodule

// SPI frame clear
// In function mode the frame logic is cleared while spi_cs_n is high. At the
// frame logic's clock pin the check fails a rising edge while spi_cs_n is
// high, an edge less than 22 ns after spi_cs_n fell, and a change of spi_cs_n
// while the clock is high or less than 20 ns after a rising edge. Edges while
// a pad reset holds the clear with spi_cs_n low are allowed, because the clear
// holds every flop through them. Test mode is not judged, because clk then
// clocks the frame logic and only the pad reset clears it.
module rdc_tb_frame_check (
    input logic frame_clock,
    input logic spi_cs_n,
    input logic test_mode
);

  localparam real SELECT_SETUP = 22.0;
  localparam real SELECT_HOLD = 20.0;

  int frames;
  int edges;
  int errors;
  realtime select_time;
  realtime edge_time;

  initial begin
    frames = 0;
    edges = 0;
    errors = 0;
    select_time = -1.0e9;
    edge_time = -1.0e9;
  end

  task automatic fail(input string message);
    errors++;
    $error("%0t frame check: %s", $time, message);
  endtask

  always @(posedge frame_clock) begin
    if (!test_mode) begin
      edges++;
      edge_time = $realtime;
      if (spi_cs_n !== 1'b0) fail("spi_sclk rises while spi_cs_n is high");
      else if ($realtime - select_time < SELECT_SETUP)
        fail($sformatf("spi_sclk rises %0.1f ns after spi_cs_n fell", $realtime - select_time));
    end
  end

  always @(spi_cs_n) begin
    if (!test_mode && $time > 0) begin
      if (frame_clock !== 1'b0) fail("spi_cs_n changes while spi_sclk is high");
      if ($realtime - edge_time < SELECT_HOLD)
        fail($sformatf("spi_cs_n changes %0.1f ns after a rising spi_sclk edge", $realtime - edge_time));
      if (spi_cs_n === 1'b0) begin
        frames++;
        select_time = $realtime;
      end
    end
  end

  final begin
    $display("CROSSING frame clear: %0d frames and %0d rising edges checked, %0d errors", frames, edges, errors);
    if (edges == 0) $error("frame check: no spi_sclk edge was checked");
  end

endmodule

bind rdc_host rdc_tb_read_word_check u_read_word_check (
    .clk          (clk),
    .frame_clock  (spi_sclk),
    .frame_rst_n  (u_spi.frame_rst_n),
    .test_mode    (test_mode),
    .read_toggle  (read_toggle),
    .write_enable (u_registers.read_waiting && u_registers.read_delay == 2'd0),
    .write_value  (u_registers.read_value),
    .read_word    (read_word),
    .bit_count    (u_spi.bit_count),
    .command      (u_spi.command)
);

bind rdc_spi_target rdc_tb_frame_check u_frame_check (
    .frame_clock (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .test_mode   (test_mode)
);
