// Reorder buffer and final decision output

module rdc_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write_upper,
  input  logic        write_lower,
  input  logic [8:0]  write_pair,
  input  logic [1:0]  upper_bits,
  input  logic [1:0]  lower_bits,
  input  logic        job_done,
  input  logic [9:0]  release_step,
  output logic        final_valid,
  output logic [1:0]  final_bits,
  output logic [8:0]  final_step,
  output logic [9:0]  ready_step,
  output logic        send_idle
);

  // Two halves of 64 step pairs, indexed by step number modulo 256. A block is written backwards
  // into one half while the other half is sent.
  logic [3:0] entry [128];
  logic [9:0] send_step;
  logic [3:0] send_entry;

  always_ff @(posedge clk) begin
    if (write_upper) begin
      entry[write_pair[6:0]][3:2] <= upper_bits;
    end
    if (write_lower) begin
      entry[write_pair[6:0]][1:0] <= lower_bits;
    end
  end

  // send forward in time up to the released step
  assign send_idle = send_step == ready_step;
  assign send_entry = entry[send_step[7:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_step <= '0;
      ready_step <= '0;
      final_valid <= 1'b0;
    end else if (clear) begin
      send_step <= '0;
      ready_step <= '0;
      final_valid <= 1'b0;
    end else begin
      if (job_done) begin
        ready_step <= release_step;
      end
      if (!send_idle) begin
        send_step <= send_step + 10'd1;
      end
      final_valid <= !send_idle;
    end
  end

  always_ff @(posedge clk) begin
    final_bits <= send_step[0] ? send_entry[3:2] : send_entry[1:0];
    final_step <= send_step[8:0];
  end

endmodule
