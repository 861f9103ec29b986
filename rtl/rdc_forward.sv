// Forwarded clock and port registers

module rdc_forward (
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        byte_ready,
  input  logic [7:0]  byte_data,
  output logic        byte_taken,
  input  logic [7:0]  gain_code,
  input  logic        status_bit,
  output logic        dec_clk,
  output logic [7:0]  dec_data,
  output logic        dec_valid,
  output logic [7:0]  vga_gain,
  output logic        status
);

  logic divider;

  // divide by two on the ungated clock
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  assign dec_clk = divider;

  // load on the edge where dec_clk falls
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
      dec_valid <= 1'b0;
      vga_gain <= '0;
      status <= 1'b0;
    end else if (divider) begin
      if (byte_ready) begin
        dec_data <= byte_data;
      end
      dec_valid <= byte_ready;
      vga_gain <= gain_code;
      status <= status_bit;
    end
  end

  assign byte_taken = divider && byte_ready;

  // Hold port registers while dec_clk rises
  // The forwarded outputs' hold check is relaxed by one clk period in the constraints because of this.
  assert property (@(posedge clk_free) disable iff (!rst_n) divider && $past(rst_n) |-> $stable({dec_data, dec_valid, vga_gain, status}));

endmodule
