// Equalizer delay line, 512 input pairs

module rdc_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        write_valid,
    input  logic [15:0] write_data,
    input  logic        read_valid,
    input  logic [8:0]  read_address,
    output logic        read_data_valid,
    output logic [15:0] read_data,
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_pattern,
    output logic [1:0]  delay_mismatch
);

    logic [8:0]  write_address;
    logic [2:0]  read_pending;
    logic [2:0]  read_bank;
    logic [15:0] bank_data0;
    logic [15:0] bank_data1;

    // Count input pairs from the read start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
        end else if (restart) begin
            write_address <= '0;
        end else if (write_valid) begin
            write_address <= write_address + 9'd1;
        end
    end

    // Address bit 8 picks the macro
    rdc_sram_2p256x16 u_delay0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_valid & ~write_address[8]),
        .write_address (write_address[7:0]),
        .write_data    (write_data),
        .read_enable   (read_valid & ~read_address[8]),
        .read_address  (read_address[7:0]),
        .read_data     (bank_data0),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (delay_mismatch[0])
    );

    rdc_sram_2p256x16 u_delay1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_valid & write_address[8]),
        .write_address (write_address[7:0]),
        .write_data    (write_data),
        .read_enable   (read_valid & read_address[8]),
        .read_address  (read_address[7:0]),
        .read_data     (bank_data1),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (delay_mismatch[1])
    );

    // Follow each read through the wrapper's three register stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= '0;
            read_bank    <= '0;
        end else if (restart) begin
            read_pending <= '0;
        end else begin
            read_pending <= {read_pending[1:0], read_valid & ~bist_select};
            read_bank    <= {read_bank[1:0], read_address[8]};
        end
    end

    assign read_data_valid = read_pending[2];
    assign read_data       = read_bank[2] ? bank_data1 : bank_data0;

endmodule
