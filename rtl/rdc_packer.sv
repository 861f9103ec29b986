// Output byte packer

module rdc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        final_valid,
  input  logic [1:0]  final_bits,
  input  logic        flush,
  input  logic        byte_taken,
  output logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        empty
);

  logic [5:0] assembly;
  logic [1:0] step_count;
  logic       push;
  logic [7:0] push_data;
  logic [7:0] queue [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] queue_count;

  // earliest bit in bit 7, unused low bits of the last byte left at zero
  assign push = (final_valid && step_count == 2'd3) || (flush && !final_valid && step_count != 2'd0);
  assign push_data = final_valid ? {assembly, final_bits[0], final_bits[1]} : {assembly, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      step_count <= '0;
    end else if (clear || push) begin
      assembly <= '0;
      step_count <= '0;
    end else if (final_valid) begin
      assembly[5 - 2*step_count] <= final_bits[0];
      assembly[4 - 2*step_count] <= final_bits[1];
      step_count <= step_count + 2'd1;
    end
  end

  // two-byte queue, read at the port register's load edge
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else if (clear) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (byte_taken) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + 2'(push) - 2'(byte_taken);
    end
  end

  // no byte leaves while the unit is in reset
  assign byte_ready = queue_count != 2'd0 && !clear;
  assign byte_data = queue[read_pointer];
  assign empty = queue_count == 2'd0 && step_count == 2'd0;

  assert property (@(posedge clk) disable iff (!rst_n || clear) !(push && queue_count == 2'd2 && !byte_taken));

endmodule
