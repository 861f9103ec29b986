// ADC source with VGA model

`timescale 1ns / 1ps

module rdc_tb_adc (
    input  logic        adc_clk,
    input  logic [7:0]  vga_gain,
    input  logic        gain_valid,
    output logic [15:0] adc_data
);

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_ROUND_TRIP = 64;

  // Samples before the VGA, in LSBs with 6 fraction bits
  logic [15:0] analog [0:MAX_SAMPLES-1];
  int count;
  int index;
  bit running;
  bit done;
  real offset;
  real output_delay;
  int round_trip_words;
  int applied_code;
  int gain_history [0:MAX_ROUND_TRIP-1];

  initial begin
    count = 0;
    index = 0;
    running = 1'b0;
    done = 1'b0;
    offset = 0.0;
    output_delay = 2.0;
    adc_data = 16'h0000;
    round_trip_words = 12;
    if ($value$plusargs("round_trip=%d", round_trip_words)) $display("adc: gain round trip %0d words", round_trip_words);
    if (round_trip_words < 1 || round_trip_words > MAX_ROUND_TRIP) $fatal(1, "adc: round trip of %0d words is out of range", round_trip_words);
    for (int i = 0; i < MAX_ROUND_TRIP; i++) gain_history[i] = 128;
    applied_code = 128;
  end

  task automatic load(input string name, input int samples, input real dc_offset);
    $readmemh({name, ".samples.hex"}, analog);
    count = samples;
    index = 0;
    offset = dc_offset;
    running = 1'b0;
    done = 1'b0;
  endtask

  task automatic start();
    index = 0;
    done = 1'b0;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  // Hold both samples of every word at one level, outside the VGA
  task automatic hold(input int level);
    running = 1'b0;
    count = 0;
    index = 0;
    done = 1'b0;
    offset = real'(level);
  endtask


  // Apply the VGA gain 2**((code - 128) / 64), the DC offset and the 8-bit
  // quantizer with saturation
  // The code is the one seen at the port round_trip_words edges earlier, which stands for the
  // VGA's settling and the ADC's pipeline.
  function automatic logic [7:0] convert(input int position);
    real amplitude;
    real value;
    int level;
    amplitude = 2.0 ** ((real'(applied_code) - 128.0) / 64.0);
    value = offset;
    if (running && position < count) value += real'($signed(analog[position])) / 64.0 * amplitude;
    level = int'($floor(value + 0.5));
    if (level > 127) level = 127;
    if (level < -128) level = -128;
    return 8'(level);
  endfunction

  // Launch each word 2 ns after the rising edge, inside the input budget
  always @(posedge adc_clk) begin
    logic [15:0] word;
    for (int i = MAX_ROUND_TRIP - 1; i > 0; i--) gain_history[i] = gain_history[i - 1];
    gain_history[0] = gain_valid && !$isunknown(vga_gain) ? int'(vga_gain) : 128;
    applied_code = gain_history[round_trip_words - 1];
    word = {convert(index + 1), convert(index)};
    if (running && index + 2 <= count) index += 2;
    if (running && index + 2 > count) done = 1'b1;
    adc_data <= #(output_delay) word;
  end

endmodule
