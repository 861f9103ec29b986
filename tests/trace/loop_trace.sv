// Timing loop trace of one read

`timescale 1ns / 1ps

module loop_trace;

  // Every bit sample with its input position, and the loop's kicks, errors and half steps
  // Each ADC word carries the number of the adc_clk edge that launched it, and the read's first data word
  // sets the origin, so positions count input samples from the case's first sample as the model does.
  int trace_file;
  int edges = 0;
  int data_edge = -1;
  int written [$];
  int popped [$];
  int samples = 0;
  int decisions = 0;
  longint cycles = 0;

  initial begin
    string path;
    if (!$value$plusargs("trace_file=%s", path)) path = "loop_trace.txt";
    trace_file = $fopen(path, "w");
    if (trace_file == 0) $fatal(1, "trace: cannot open %s", path);
    $display("trace: writing the timing loop to %s", path);
  end

  // Number the adc_clk edges and find the data's first word
  always @(negedge holmium_rdc_tb.adc_clk) edges++;

  // Record the gain code that the VGA applies from each edge on, where it changes
  int applied = -1;

  always @(posedge holmium_rdc_tb.adc_clk) begin
    #0.1;
    if (data_edge < 0 && holmium_rdc_tb.u_adc.running && holmium_rdc_tb.u_adc.index == 2) begin
      data_edge = edges;
      $fdisplay(trace_file, "D %0d %.3f", data_edge, $realtime - 0.1);
    end
    if (holmium_rdc_tb.u_adc.applied_code != applied) begin
      applied = holmium_rdc_tb.u_adc.applied_code;
      $fdisplay(trace_file, "G %0d %0d", edges, applied);
    end
  end

  // Follow each word through the FIFO and the baseline register
  // A word written at edge e was registered from the bus at e - 1 and launched at e - 2.
  always @(posedge holmium_rdc_tb.dut.u_core.u_capture.adc_gated_clk) begin
    if (holmium_rdc_tb.dut.u_core.u_capture.u_fifo.write_accept
        && !holmium_rdc_tb.dut.u_core.u_capture.u_fifo.write_clear)
      written.push_back(edges - 2);
    if (holmium_rdc_tb.dut.u_core.u_capture.u_fifo.write_clear) written.delete();
  end

  always @(posedge holmium_rdc_tb.dut.u_core.u_capture.clk) begin
    if (holmium_rdc_tb.dut.u_core.u_capture.u_fifo.read_clear) begin
      popped.delete();
    end else if (holmium_rdc_tb.dut.u_core.u_capture.u_fifo.pop) begin
      if (written.size() == 0) $fatal(1, "trace: FIFO pop with no word written");
      popped.push_back(written.pop_front());
    end
  end

  // Record the NCO's positions, the loop state and the slicer's decisions
  always @(posedge holmium_rdc_tb.dut.u_core.u_timing.clk) begin
    int word;
    real origin;
    real scale;
    cycles++;
    scale = real'(1 << 22);
    if (holmium_rdc_tb.dut.u_core.u_timing.restart) begin
      samples = 0;
      decisions = 0;
      $fdisplay(trace_file, "R %0d", cycles);
    end
    if (holmium_rdc_tb.dut.u_core.capture_valid) begin
      if (popped.size() == 0) $fatal(1, "trace: capture word with no word popped");
      word = popped.pop_front();
      if (holmium_rdc_tb.dut.u_core.u_timing.read_active && !holmium_rdc_tb.dut.u_core.u_timing.restart)
        $fdisplay(trace_file, "C %0d %0d %0d %0d %.3f", cycles, word - data_edge,
                  $signed(holmium_rdc_tb.dut.u_core.capture_sample0), $signed(holmium_rdc_tb.dut.u_core.capture_sample1), $realtime);
      if (holmium_rdc_tb.dut.u_core.u_timing.read_active && !holmium_rdc_tb.dut.u_core.u_timing.restart
          && data_edge >= 0) begin
        origin = 2.0 * real'(word - data_edge) - 2.0;
        $fdisplay(trace_file, "S %0d %0d %.6f %0d %0d %0d %0d", cycles, samples,
                  origin + real'(holmium_rdc_tb.dut.u_core.u_timing.u_nco.first_position) / scale,
                  holmium_rdc_tb.dut.u_core.u_timing.frequency,
                  holmium_rdc_tb.dut.u_core.gain_code, $signed(holmium_rdc_tb.dut.u_core.baseline_offset),
                  holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase);
        samples++;
        if (holmium_rdc_tb.dut.u_core.u_timing.u_nco.second_valid) begin
          $fdisplay(trace_file, "S %0d %0d %.6f %0d %0d %0d %0d", cycles, samples,
                    origin + real'(holmium_rdc_tb.dut.u_core.u_timing.u_nco.second_position) / scale,
                    holmium_rdc_tb.dut.u_core.u_timing.frequency,
                    holmium_rdc_tb.dut.u_core.gain_code, $signed(holmium_rdc_tb.dut.u_core.baseline_offset),
                    holmium_rdc_tb.dut.u_core.u_timing.u_nco.phase);
          samples++;
        end
      end
    end
    if (holmium_rdc_tb.dut.u_core.u_timing.kick != 0)
      $fdisplay(trace_file, "K %0d %0d %0d", cycles, $signed(holmium_rdc_tb.dut.u_core.u_timing.kick),
                holmium_rdc_tb.dut.u_core.u_timing.kick_tag);
    if (holmium_rdc_tb.dut.u_core.u_timing.error_valid)
      $fdisplay(trace_file, "E %0d %0d %0d", cycles, $signed(holmium_rdc_tb.dut.u_core.u_timing.error),
                holmium_rdc_tb.dut.u_core.u_timing.error_tag);
    for (int lane = 0; lane < 2; lane++) begin
      if (holmium_rdc_tb.dut.u_core.slicer_valid[lane]) begin
        $fdisplay(trace_file, "L %0d %0d %0d %0d", cycles, decisions,
                  $signed(lane == 0 ? holmium_rdc_tb.dut.u_core.slicer_sample0 : holmium_rdc_tb.dut.u_core.slicer_sample1),
                  $signed(lane == 0 ? holmium_rdc_tb.dut.u_core.slicer_level0 : holmium_rdc_tb.dut.u_core.slicer_level1));
        decisions++;
      end
    end
  end

  // Record every change of the equalizer's taps
  logic [39:0] last_taps = '0;

  always @(posedge holmium_rdc_tb.dut.u_core.u_timing.clk) begin
    if (holmium_rdc_tb.dut.u_core.u_equalizer.taps != last_taps) begin
      last_taps = holmium_rdc_tb.dut.u_core.u_equalizer.taps;
      $fwrite(trace_file, "T %0d", cycles);
      for (int index = 0; index < 5; index++) $fwrite(trace_file, " %0d", $signed(last_taps[8*index +: 8]));
      $fwrite(trace_file, "\n");
    end
  end

  final $fclose(trace_file);

endmodule
