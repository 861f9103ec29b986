// Detector unit testbench

module detector_tb;

  real period_ns = 7.5;

  logic        clk_free = 1'b0;
  logic        gate_open;
  logic        clk;
  logic        rst_n = 1'b1;
  logic        soft_rst_n = 1'b1;
  logic        read_active = 1'b0;
  logic        drain_active = 1'b0;
  logic        upstream_busy = 1'b0;
  logic        preset_valid = 1'b0;
  logic [4:0]  preset_index = '0;
  logic [31:0] preset_data = '0;
  logic        pair_valid = 1'b0;
  logic [7:0]  pair_sample0 = '0;
  logic [7:0]  pair_sample1 = '0;
  logic        final_valid;
  logic [1:0]  final_bits;
  logic [8:0]  final_step;
  logic [7:0]  gain_code = 8'd128;
  logic        status_bit = 1'b0;
  logic        dec_clk;
  logic [7:0]  dec_data;
  logic        dec_valid;
  logic [7:0]  vga_gain;
  logic        status;
  logic        detector_drained;
  logic        bist_select = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_address = '0;
  logic        bist_pattern = 1'b0;
  logic [3:0]  survivor_mismatch;
  logic        loading = 1'b0;
  logic        testing = 1'b0;

  rdc_detector dut (
    .clk               (clk),
    .clk_free          (clk_free),
    .rst_n             (rst_n),
    .soft_rst_n        (soft_rst_n),
    .read_active       (read_active),
    .drain_active      (drain_active),
    .upstream_busy     (upstream_busy),
    .preset_valid      (preset_valid),
    .preset_index      (preset_index),
    .preset_data       (preset_data),
    .pair_valid        (pair_valid),
    .pair_sample0      (pair_sample0),
    .pair_sample1      (pair_sample1),
    .final_valid       (final_valid),
    .final_bits        (final_bits),
    .final_step        (final_step),
    .gain_code         (gain_code),
    .status_bit        (status_bit),
    .dec_clk           (dec_clk),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .vga_gain          (vga_gain),
    .status            (status),
    .detector_drained  (detector_drained),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .survivor_mismatch (survivor_mismatch)
  );

  // clock and root gate as in the core
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk_free = !clk_free;
    end
  end

  logic gate_enable;
  assign gate_enable = read_active || drain_active || loading || testing || !soft_rst_n;

  always_latch begin
    if (!clk_free) begin
      gate_open = gate_enable;
    end
  end

  assign clk = clk_free && gate_open;

  // reference data of the current read
  logic [7:0] level [9];
  logic       bits [];
  int         read_steps;
  int         final_seen;
  int         bytes_seen;
  int         errors;
  bit         checking_outputs;

  function automatic logic [7:0] expected_byte(int index);
    logic [7:0] value;
    value = '0;
    for (int position = 0; position < 8; position++) begin
      if (8 * index + position < 2 * read_steps) begin
        value[7 - position] = bits[8 * index + position + 2];
      end
    end
    return value;
  endfunction

  // no unknown control output once reset has acted
  initial begin
    wait (!rst_n);
    #(period_ns);
    forever begin
      @(negedge clk_free);
      if ($isunknown({final_valid, dec_valid, dec_clk, detector_drained, survivor_mismatch})) begin
        $error("unknown control output");
        errors++;
      end
    end
  end

  // check final decisions
  always @(negedge clk) begin
    if (final_valid) begin
      if (!checking_outputs) begin
        $error("final decision outside a read or after a soft reset");
        errors++;
      end else if (final_seen >= read_steps) begin
        $error("final decision beyond the %0d steps of the read", read_steps);
        errors++;
      end else begin
        if (final_step !== 9'(final_seen)) begin
          $error("final_step %0d, expected %0d", final_step, final_seen % 512);
          errors++;
        end
        if (final_bits !== {bits[2 * final_seen + 3], bits[2 * final_seen + 2]}) begin
          if (errors < 20) begin
            $error("step %0d: final_bits %b, expected %b", final_seen, final_bits,
                   {bits[2 * final_seen + 3], bits[2 * final_seen + 2]});
          end
          errors++;
        end
      end
      final_seen++;
    end
  end

  // check bytes at the rising edge of dec_clk
  always @(posedge dec_clk) begin
    if (dec_valid) begin
      if (!checking_outputs) begin
        $error("dec_valid outside a read or after a soft reset");
        errors++;
      end else if (bytes_seen >= (2 * read_steps + 7) / 8) begin
        $error("byte beyond the end of the read");
        errors++;
      end else if (dec_data !== expected_byte(bytes_seen)) begin
        if (errors < 20) begin
          $error("byte %0d: dec_data %h, expected %h", bytes_seen, dec_data, expected_byte(bytes_seen));
        end
        errors++;
      end
      bytes_seen++;
    end
  end

  // dec_clk toggles on every edge and the port registers load only where it falls
  logic       last_dec_clk;
  logic [8:0] port_before;
  logic [8:0] side_before;

  initial begin
    wait (!rst_n);
    wait (rst_n);
    @(negedge clk_free);
    last_dec_clk = dec_clk;
    port_before = {dec_valid, dec_data};
    side_before = {status_bit, gain_code};
    forever begin
      @(negedge clk_free);
      if (dec_clk === last_dec_clk || $isunknown(dec_clk)) begin
        $error("dec_clk did not toggle");
        errors++;
      end
      if (dec_clk == 1'b0) begin
        if ({status, vga_gain} !== side_before) begin
          $error("vga_gain %h status %b, expected %h %b after the falling edge of dec_clk", vga_gain, status,
                 side_before[7:0], side_before[8]);
          errors++;
        end
      end else if ({dec_valid, dec_data} !== port_before) begin
        $error("decision port changed on a rising edge of dec_clk");
        errors++;
      end
      last_dec_clk = dec_clk;
      port_before = {dec_valid, dec_data};
      side_before = {status_bit, gain_code};
    end
  end

  // stimulus tasks
  task automatic cycles(int count);
    repeat (count) @(negedge clk_free);
  endtask

  task automatic load_levels(input int values [9]);
    loading <= 1'b1;
    cycles(2);
    for (int word = 0; word < 32; word++) begin
      preset_valid <= 1'b1;
      preset_index <= 5'(word);
      preset_data <= (word >= 11 && word <= 19) ? 32'(values[word - 11] & 255) : 32'h0000_5a00 + 32'(word);
      @(negedge clk_free);
    end
    preset_valid <= 1'b0;
    cycles(2);
    loading <= 1'b0;
    for (int index = 0; index < 9; index++) begin
      level[index] = 8'(values[index]);
    end
    $display("levels loaded: %0d %0d %0d %0d %0d %0d %0d %0d %0d", values[0], values[1], values[2],
             values[3], values[4], values[5], values[6], values[7], values[8]);
  endtask

  // random d=1 sequence with runs of 2 to 7 bits, two history bits ahead and two after
  task automatic make_bits(int steps);
    int   length;
    int   run;
    logic value;
    length = 2 * steps + 4;
    bits = new[length];
    value = 1'($urandom_range(0, 1));
    run = $urandom_range(2, 7);
    for (int index = 0; index < length; index++) begin
      bits[index] = value;
      run--;
      if (run == 0) begin
        value = !value;
        run = $urandom_range(2, 7);
      end
    end
  endtask

  function automatic logic [7:0] sample_for(int bit_index, int noise);
    int index;
    int value;
    index = int'(bits[bit_index - 2]) + 2 * int'(bits[bit_index - 1]) + 2 * int'(bits[bit_index])
          + 2 * int'(bits[bit_index + 1]) + int'(bits[bit_index + 2]);
    value = int'($signed(level[index]));
    if (noise > 0) begin
      value = value + $urandom_range(0, noise) + $urandom_range(0, noise) - noise;
    end
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  // one read: pairs at the given rate, the read gate falling before the last tenth arrives
  task automatic run_read(string name, int steps, int rate_percent, int noise);
    int sent;
    int drain_at;
    int timeout;
    make_bits(steps);
    read_steps = steps;
    final_seen = 0;
    bytes_seen = 0;
    checking_outputs = 1'b1;
    drain_at = steps - steps / 10;
    $display("%s: %0d steps, %0d pairs per 100 cycles, noise +-%0d", name, steps, rate_percent, noise);
    @(negedge clk_free);
    read_active <= 1'b1;
    upstream_busy <= 1'b1;
    cycles(6);
    if (detector_drained) begin
      $error("%s: detector_drained still 1 in the read", name);
      errors++;
    end
    sent = 0;
    while (sent < steps) begin
      if (sent == drain_at && read_active) begin
        read_active <= 1'b0;
        drain_active <= 1'b1;
      end
      if ($urandom_range(0, 99) < rate_percent) begin
        pair_valid <= 1'b1;
        pair_sample0 <= sample_for(2 * sent + 2, noise);
        pair_sample1 <= sample_for(2 * sent + 3, noise);
        sent++;
      end else begin
        pair_valid <= 1'b0;
      end
      @(negedge clk_free);
    end
    pair_valid <= 1'b0;
    read_active <= 1'b0;
    drain_active <= 1'b1;
    cycles(5);
    upstream_busy <= 1'b0;
    timeout = 0;
    while (!detector_drained && timeout < 2000) begin
      @(negedge clk_free);
      timeout++;
    end
    if (!detector_drained) begin
      $error("%s: no detector_drained within 2000 cycles", name);
      errors++;
    end
    drain_active <= 1'b0;
    cycles(8);
    $display("%s: drained after %0d cycles, %0d of %0d steps and %0d of %0d bytes out, %0d errors so far",
             name, timeout, final_seen, steps, bytes_seen, (2 * steps + 7) / 8, errors);
    if (final_seen != steps || bytes_seen != (2 * steps + 7) / 8) begin
      $error("%s: output count wrong", name);
      errors++;
    end
    checking_outputs = 1'b0;
    cycles(20);
  endtask

  // a read cut by a datapath soft reset
  task automatic run_soft_reset(int steps_before);
    int sent;
    make_bits(steps_before);
    read_steps = steps_before;
    final_seen = 0;
    bytes_seen = 0;
    checking_outputs = 1'b1;
    $display("soft reset: read cut after %0d steps", steps_before);
    @(negedge clk_free);
    read_active <= 1'b1;
    upstream_busy <= 1'b1;
    cycles(6);
    sent = 0;
    while (sent < steps_before) begin
      pair_valid <= 1'b1;
      pair_sample0 <= sample_for(2 * sent + 2, 0);
      pair_sample1 <= sample_for(2 * sent + 3, 0);
      sent++;
      @(negedge clk_free);
    end
    pair_valid <= 1'b0;
    soft_rst_n <= 1'b0;
    read_active <= 1'b0;
    upstream_busy <= 1'b0;
    cycles(4);
    checking_outputs = 1'b0;
    for (int index = 0; index < 60; index++) begin
      @(negedge clk_free);
      if (detector_drained !== 1'b1) begin
        $error("soft reset: detector_drained not 1 in reset");
        errors++;
      end
    end
    soft_rst_n <= 1'b1;
    cycles(20);
    $display("soft reset: %0d steps out before the reset", final_seen);
  endtask

  // memory test path of the four survivor wrappers
  task automatic bist_access(logic write, logic read, logic [7:0] address, logic pattern);
    bist_write <= write;
    bist_read <= read;
    bist_address <= address;
    bist_pattern <= pattern;
    @(negedge clk_free);
    bist_write <= 1'b0;
    bist_read <= 1'b0;
  endtask

  task automatic run_bist_check();
    logic [3:0] seen;
    $display("memory test path: write ones, read against ones and against zeros");
    testing <= 1'b1;
    bist_select <= 1'b1;
    cycles(2);
    bist_access(1'b1, 1'b0, 8'd17, 1'b1);
    cycles(1);
    bist_access(1'b0, 1'b1, 8'd17, 1'b1);
    seen = '0;
    repeat (6) begin
      @(negedge clk_free);
      seen = seen | survivor_mismatch;
    end
    if (seen !== 4'b0000) begin
      $error("survivor mismatch %b on a matching read", seen);
      errors++;
    end
    bist_access(1'b0, 1'b1, 8'd17, 1'b0);
    seen = '0;
    repeat (6) begin
      @(negedge clk_free);
      seen = seen | survivor_mismatch;
    end
    if (seen !== 4'b1111) begin
      $error("survivor mismatch %b on a failing read", seen);
      errors++;
    end
    bist_select <= 1'b0;
    cycles(2);
    testing <= 1'b0;
  endtask

  // gain code and status move all the time, away from both clock edges
  initial begin
    forever begin
      @(posedge clk_free);
      #(period_ns / 4.0);
      if ($urandom_range(0, 9) == 0) begin
        gain_code <= 8'($urandom_range(0, 255));
        status_bit <= !status_bit;
      end
    end
  end

  // watchdog
  initial begin
    #(400_000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // test sequence
  int nominal [9] = '{-96, -72, -48, -24, 0, 24, 48, 72, 96};
  int uneven [9] = '{-90, -70, -47, -22, 2, 25, 47, 69, 92};

  initial begin
    errors = 0;
    checking_outputs = 1'b0;
    for (int index = 0; index < 9; index++) begin
      level[index] = 8'(nominal[index]);
    end
    $display("reset");
    #(1.0);
    rst_n <= 1'b0;
    cycles(4);
    rst_n <= 1'b1;
    cycles(10);
    if (detector_drained !== 1'b1 || dec_valid !== 1'b0) begin
      $error("after reset: detector_drained %b dec_valid %b", detector_drained, dec_valid);
      errors++;
    end

    run_bist_check();
    run_read("read 1 (reset levels, noiseless, full rate)", 1100, 100, 0);
    load_levels(uneven);
    run_read("read 2 (uneven levels, noisy, 71%)", 900, 71, 5);
    run_read("read 3 (short)", 37, 71, 0);
    run_read("read 4 (one block)", 256, 100, 3);
    run_read("read 5 (empty)", 0, 100, 0);
    run_soft_reset(400);
    run_read("read 6 (after soft reset)", 300, 71, 4);
    load_levels(nominal);
    run_read("read 7 (wrap, noisy, full rate)", 1500, 100, 5);
    run_read("read 8 (half rate, odd count)", 131, 50, 2);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "detector bench failed");
    end
    $finish;
  end

endmodule
