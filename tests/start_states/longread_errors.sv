// Long read bit errors

`timescale 1ns / 1ps

module longread_errors;

  localparam int WINDOW = 64;
  localparam int SLIP_LIMIT = 3;
  localparam int SLIP_SPAN = 256;
  localparam int SKIP_LIMIT = 512;

  function automatic logic sent(input int index);
    return holmium_rdc_tb.sent_words[index>>5][index&31];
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

  // Find the shift that lines the stream up again after its first error
  // The stream is taken up again a little after the error, because a slip can come with a short burst of
  // wrong bits. A positive shift means sent bits were skipped, a negative one that bits were decoded twice.
  function automatic bit realign(input int decoded_index, input int sent_index, input int last, input int count,
                                 output int shift);
    for (int skip = 0; skip <= SKIP_LIMIT; skip += 8) begin
      for (int size = 0; size <= SLIP_LIMIT; size++) begin
        for (int sign = 1; sign >= -1; sign -= 2) begin
          int same;
          int from;
          int to;
          shift = sign * size;
          from = decoded_index + skip;
          to = sent_index + skip + shift;
          if (from + SLIP_SPAN > count || to + SLIP_SPAN > last || to < 0) continue;
          same = 1;
          for (int offset = 0; offset < SLIP_SPAN && same; offset++)
            if (decoded(from + offset) != sent(to + offset)) same = 0;
          if (same) return 1'b1;
        end
      end
    end
    shift = 0;
    return 1'b0;
  endfunction

  final begin
    int first;
    int last;
    int count;
    int position;
    int errors;
    int first_error;
    int slip;
    bit realigned;
    if (holmium_rdc_tb.test_name == "longread") begin
      first = holmium_rdc_tb.preamble;
      last = holmium_rdc_tb.sent_count - (holmium_rdc_tb.postamble > 64 ? holmium_rdc_tb.postamble : 64);
      count = holmium_rdc_tb.u_monitor.bit_count;
      position = count >= first + WINDOW ? locate(first, holmium_rdc_tb.sent_count) : -1;
      errors = 0;
      first_error = -1;
      slip = 0;
      realigned = 1'b0;
      if (position < 0) begin
        errors = last - first;
      end else begin
        for (int sent_index = position; sent_index < last; sent_index++) begin
          int decoded_index;
          decoded_index = first + sent_index - position;
          if (decoded_index >= count || decoded(decoded_index) != sent(sent_index)) begin
            if (first_error < 0) begin
              first_error = sent_index;
              realigned = realign(decoded_index, sent_index, last, count, slip);
            end
            errors++;
          end
        end
      end
      if (errors == 0)
        $display("longread: 0 bits in error from sent bit %0d to %0d", position, last);
      else if (position < 0)
        $display("longread: %0d bits in error, no decoded bits line up with the sent bits", errors);
      else if (realigned)
        $display("longread: %0d bits in error from sent bit %0d to %0d, first at %0d, slip %0d", errors, position,
                 last, first_error, slip);
      else
        $display("longread: %0d bits in error from sent bit %0d to %0d, first at %0d, slip unknown", errors,
                 position, last, first_error);
    end
  end

endmodule
