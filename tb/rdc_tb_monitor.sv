// Decision bus and forwarded clock monitor

`timescale 1ns / 1ps

module rdc_tb_monitor (
    input logic       clk,
    input logic       dec_clk,
    input logic [7:0] dec_data,
    input logic       dec_valid,
    input logic [7:0] vga_gain,
    input logic       status
);

  localparam int MAX_BITS = 65536;
  localparam int MAX_BYTES = MAX_BITS / 8;

  real sample_delay;
  bit armed;
  bit quiet;
  int errors;
  longint cycle;

  // Decoded bits in arrival order, with the cycle of each byte
  bit decoded [0:MAX_BITS-1];
  int bit_count;
  longint byte_cycle [0:MAX_BYTES-1];
  int byte_count;
  int total_bytes;

  // Status pin as seen at dec_clk
  bit status_seen_high;
  bit status_now;

  logic previous_dec_clk;
  logic [7:0] previous_data;
  logic previous_valid;
  logic [7:0] previous_gain;
  logic previous_status;

  initial begin
    sample_delay = 2.0;
    armed = 1'b0;
    quiet = 1'b0;
    errors = 0;
    cycle = 0;
    bit_count = 0;
    byte_count = 0;
    total_bytes = 0;
    status_seen_high = 1'b0;
    status_now = 1'b0;
  end

  task automatic clear();
    bit_count = 0;
    byte_count = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t monitor: %s", $time, message);
  endtask

  // Sample every output a little after each clk edge. The forwarded clock
  // toggles on every edge, and the port registers change only at the edge
  // where dec_clk falls.
  always @(posedge clk) begin
    cycle++;
    #(sample_delay);
    if (armed) begin
      if ($isunknown({dec_clk, dec_valid, status})) fail("unknown value on dec_clk, dec_valid or status");
      else begin
        if (dec_clk === previous_dec_clk) fail("dec_clk missed a phase");
        if (!(previous_dec_clk === 1'b1 && dec_clk === 1'b0)
            && ({dec_data, dec_valid, vga_gain, status} !== {previous_data, previous_valid, previous_gain, previous_status}))
          fail("port register changed away from a falling edge of dec_clk");
        if (quiet && dec_valid) fail("dec_valid while no transfer is allowed");

        // Take a byte at the rising edge of dec_clk
        if (previous_dec_clk === 1'b0 && dec_clk === 1'b1 && dec_valid === 1'b1) begin
          if ($isunknown(dec_data)) fail("unknown dec_data with dec_valid");
          if (bit_count + 8 <= MAX_BITS) begin
            for (int position = 7; position >= 0; position--) begin
              decoded[bit_count] = dec_data[position];
              bit_count++;
            end
            byte_cycle[byte_count] = cycle;
            byte_count++;
          end
          total_bytes++;
        end
        if (previous_dec_clk === 1'b0 && dec_clk === 1'b1) begin
          status_now = status;
          if (status) status_seen_high = 1'b1;
        end
      end
    end
    previous_dec_clk = dec_clk;
    previous_data = dec_data;
    previous_valid = dec_valid;
    previous_gain = vga_gain;
    previous_status = status;
  end

endmodule
