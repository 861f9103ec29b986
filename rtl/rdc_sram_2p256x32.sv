// Two-port 256x32 SRAM wrapper

module rdc_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  output logic        bist_mismatch
);

  logic        write_request;
  logic        read_request;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        macro_read;
  logic [31:0] macro_data;
  logic        bist_read_q;
  logic        bist_read_macro;
  logic        bist_check;
  logic        bist_expect_q;
  logic        bist_expect_macro;
  logic        bist_expect;

  // test access ahead of the input registers
  assign write_request = bist_select ? bist_write : write_enable;
  assign read_request = bist_select ? bist_read : read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      write_enable_q <= write_request;
      read_enable_q <= read_request;
      macro_read <= read_enable_q;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address_q <= bist_select ? bist_address : write_address;
      write_data_q <= bist_select ? {32{bist_pattern}} : write_data;
    end
    if (read_request) begin
      read_address_q <= bist_select ? bist_address : read_address;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q),
    .B_ADDR      (read_address_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (macro_read) begin
      read_data <= macro_data;
    end
  end

  // compare test reads with the pattern of their issue cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      bist_read_macro <= 1'b0;
      bist_check <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      bist_read_q <= bist_select && bist_read;
      bist_read_macro <= bist_read_q;
      bist_check <= bist_read_macro;
      bist_mismatch <= bist_check && read_data != {32{bist_expect}};
    end
  end

  always_ff @(posedge clk) begin
    if (bist_select && bist_read) begin
      bist_expect_q <= bist_pattern;
    end
    if (bist_read_q) begin
      bist_expect_macro <= bist_expect_q;
    end
    if (bist_read_macro) begin
      bist_expect <= bist_expect_macro;
    end
  end

endmodule
