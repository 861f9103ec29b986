// Bit errors of each sector read

`timescale 1ns / 1ps

module read_errors;

  localparam int WINDOW = 64;

  int reads = 0;
  int started = 0;
  bit counted = 1'b1;

  // Case of the read in flight
  logic [31:0] sent_words [0:4095];
  int sent_count;
  int preamble;
  int postamble;

  function automatic logic sent(input int index);
    return sent_words[index>>5][index&31];
  endfunction

  function automatic logic decoded(input int index);
    return holmium_rdc_tb.u_monitor.decoded[index];
  endfunction

  // Find where a window of decoded bits starts in the sent bits
  function automatic int locate(input int first, input int limit);
    for (int start = 0; start + WINDOW <= limit; start++) begin
      int same;
      same = 1;
      for (int index = 0; index < WINDOW && same; index++)
        if (decoded(first + index) != sent(start + index)) same = 0;
      if (same) return start;
    end
    return -1;
  endfunction

  // Count the errors of the read in the monitor
  // The count starts 64 bits into the data, as the bench's workload check does, so that bits
  // decoded while the loops still acquire are left out for every case alike.
  function automatic void count_read();
    int first;
    int last;
    int count;
    int position;
    int errors;
    int first_error;
    first = preamble + WINDOW;
    last = sent_count - (postamble > 64 ? postamble : 64);
    count = holmium_rdc_tb.u_monitor.bit_count;
    position = count >= first + WINDOW ? locate(first, sent_count) : -1;
    errors = 0;
    first_error = -1;
    reads++;
    counted = 1'b1;
    if (position < 0) begin
      $display("READ %0d: %0d bits in error, no decoded bits line up with the sent bits", reads, last - first);
    end else begin
      for (int sent_index = position; sent_index < last; sent_index++) begin
        int decoded_index;
        decoded_index = first + sent_index - position;
        if (decoded_index >= count || decoded(decoded_index) != sent(sent_index)) begin
          if (first_error < 0) first_error = sent_index;
          errors++;
        end
      end
      if (errors == 0)
        $display("READ %0d: 0 bits in error from sent bit %0d to %0d", reads, position, last);
      else
        $display("READ %0d: %0d bits in error from sent bit %0d to %0d, first at %0d", reads, errors, position,
                 last, first_error);
    end
  endfunction

  // Keep the case at the start of each read
  // The bench loads the next case before it next waits, so by the time the block below runs the
  // bench's own copy may already be the next read's.
  always @(posedge holmium_rdc_tb.u_adc.running) begin
    sent_words = holmium_rdc_tb.sent_words;
    sent_count = holmium_rdc_tb.sent_count;
    preamble = holmium_rdc_tb.preamble;
    postamble = holmium_rdc_tb.postamble;
    started++;
    counted = 1'b0;
  end

  always @(negedge holmium_rdc_tb.u_adc.running) if (!counted) count_read();

  // Count a read whose drain ended in the time step of $finish
  // The bench's last read can stop the stream and finish without waiting, and then the block above
  // never runs.
  final if (started > 0 && !counted) count_read();

endmodule
