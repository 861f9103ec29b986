// Half-bit moves of one read

`timescale 1ns / 1ps

module hangup_trace;

  // Add each cycle that holds a half step of the hang-up detector to the loop trace
  always @(posedge holmium_rdc_tb.dut.u_core.u_timing.clk) begin
    if (holmium_rdc_tb.dut.u_core.u_timing.half_step)
      $fdisplay(loop_trace.trace_file, "H %0d", loop_trace.cycles);
  end

endmodule
