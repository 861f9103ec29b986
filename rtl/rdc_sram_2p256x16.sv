// Delay-line SRAM wrapper, two-port 256x16

module rdc_sram_2p256x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [15:0] read_data,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_pattern,
    output logic        bist_mismatch
);

    logic        write_enable_in;
    logic [7:0]  write_address_in;
    logic [15:0] write_data_in;
    logic        read_enable_in;
    logic [7:0]  read_address_in;
    logic        bist_check_in;

    logic        write_enable_reg;
    logic [7:0]  write_address_reg;
    logic [15:0] write_data_reg;
    logic        read_enable_reg;
    logic [7:0]  read_address_reg;
    logic        bist_check_reg;
    logic        bist_pattern_reg;

    logic        macro_read;
    logic        macro_check;
    logic        macro_pattern;
    logic        output_check;
    logic        output_pattern;
    logic [15:0] macro_data;

    // Select function or BIST access
    assign write_enable_in  = bist_select ? bist_write : write_enable;
    assign write_address_in = bist_select ? bist_address : write_address;
    assign write_data_in    = bist_select ? {16{bist_pattern}} : write_data;
    assign read_enable_in   = bist_select ? bist_read : read_enable;
    assign read_address_in  = bist_select ? bist_address : read_address;
    assign bist_check_in    = bist_select & bist_read;

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_reg  <= 1'b0;
            write_address_reg <= '0;
            write_data_reg    <= '0;
            read_enable_reg   <= 1'b0;
            read_address_reg  <= '0;
            bist_check_reg    <= 1'b0;
            bist_pattern_reg  <= 1'b0;
        end else begin
            write_enable_reg  <= write_enable_in;
            write_address_reg <= write_address_in;
            write_data_reg    <= write_data_in;
            read_enable_reg   <= read_enable_in;
            read_address_reg  <= read_address_in;
            bist_check_reg    <= bist_check_in;
            bist_pattern_reg  <= bist_pattern;
        end
    end

    // Macro
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable_reg),
        .A_WEN       (write_enable_reg),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_reg),
        .A_DIN       (write_data_reg),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable_reg),
        .B_WEN       (1'b0),
        .B_REN       (read_enable_reg),
        .B_ADDR      (read_address_reg),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // Track reads through the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_read    <= 1'b0;
            macro_check   <= 1'b0;
            macro_pattern <= 1'b0;
        end else begin
            macro_read    <= read_enable_reg;
            macro_check   <= bist_check_reg;
            macro_pattern <= bist_pattern_reg;
        end
    end

    // Output register
    // Load only on a completed read, so the output never shows the macro's idle data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data      <= '0;
            output_check   <= 1'b0;
            output_pattern <= 1'b0;
        end else begin
            if (macro_read) begin
                read_data <= macro_data;
            end
            output_check   <= macro_check;
            output_pattern <= macro_pattern;
        end
    end

    // Compare BIST reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mismatch <= 1'b0;
        end else begin
            bist_mismatch <= output_check & (read_data != {16{output_pattern}});
        end
    end

endmodule
