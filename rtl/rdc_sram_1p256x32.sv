// Single-port 256x32 memory wrapper

module rdc_sram_1p256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_pattern,
    output logic        bist_mismatch
);

    logic        enable_in;
    logic        write_in;
    logic [7:0]  address_in;
    logic [31:0] data_in;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [31:0] data_q;
    logic        check_q;
    logic        pattern_q;
    logic        read_macro;
    logic        check_macro;
    logic        pattern_macro;
    logic        check_out;
    logic        pattern_out;
    logic [31:0] macro_dout;

    // Select test or function access
    assign enable_in  = bist_select ? (bist_write | bist_read) : enable;
    assign write_in   = bist_select ? bist_write : write;
    assign address_in = bist_select ? bist_address : address;
    assign data_in    = bist_select ? {32{bist_pattern}} : write_data;

    // Register macro inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q  <= 1'b0;
            write_q   <= 1'b0;
            address_q <= '0;
            data_q    <= '0;
            check_q   <= 1'b0;
            pattern_q <= 1'b0;
        end else begin
            enable_q  <= enable_in;
            write_q   <= write_in;
            check_q   <= bist_select & bist_read & ~bist_write;
            pattern_q <= bist_pattern;
            if (enable_in) begin
                address_q <= address_in;
                data_q    <= data_in;
            end
        end
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (enable_q & write_q),
        .A_REN       (enable_q & ~write_q),
        .A_ADDR      (address_q),
        .A_DIN       (data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000)
    );

    // Register read data and compare test reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_macro    <= 1'b0;
            check_macro   <= 1'b0;
            pattern_macro <= 1'b0;
            check_out     <= 1'b0;
            pattern_out   <= 1'b0;
            read_data     <= '0;
            bist_mismatch <= 1'b0;
        end else begin
            read_macro    <= enable_q & ~write_q;
            check_macro   <= check_q;
            pattern_macro <= pattern_q;
            check_out     <= check_macro;
            pattern_out   <= pattern_macro;
            if (read_macro) begin
                read_data <= macro_dout;
            end
            bist_mismatch <= check_out & (read_data != {32{pattern_out}});
        end
    end

endmodule
