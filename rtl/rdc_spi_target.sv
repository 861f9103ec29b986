// SPI target

module rdc_spi_target (
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        spi_rst_n_pad,
    input  logic        test_mode,
    output logic        spi_miso,
    input  logic [15:0] read_word,
    output logic        write_toggle,
    output logic [6:0]  write_address,
    output logic [15:0] write_data,
    output logic        read_toggle,
    output logic [6:0]  read_address
);

    localparam logic [5:0] COMMAND_EDGE = 6'd7;
    localparam logic [5:0] LOAD_EDGE    = 6'd15;
    localparam logic [5:0] WRITE_EDGE   = 6'd31;
    localparam logic [5:0] FRAME_BITS   = 6'd32;

    logic        frame_allowed;
    logic        frame_rst_n;
    logic [5:0]  bit_count;
    logic [14:0] shift;
    logic [7:0]  command;
    logic [15:0] out_shift;

    // Allow a frame only if it opened after the pad reset ended
    always_ff @(negedge spi_cs_n or negedge spi_rst_n_pad) begin
        if (!spi_rst_n_pad) begin
            frame_allowed <= 1'b0;
        end else begin
            frame_allowed <= 1'b1;
        end
    end

    // Clear the frame logic between frames and in reset
    // In test mode only the pad reset acts, so that scan can shift through the frame logic.
    assign frame_rst_n = test_mode ? spi_rst_n_pad : (spi_rst_n_pad & ~spi_cs_n & frame_allowed);

    // Count and shift frame bits
    always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
            shift     <= '0;
            command   <= '0;
        end else if (bit_count != FRAME_BITS) begin
            bit_count <= bit_count + 1'b1;
            shift     <= {shift[13:0], spi_mosi};
            if (bit_count == COMMAND_EDGE) begin
                command <= {shift[6:0], spi_mosi};
            end
        end
    end

    // Shift read data out after the rising edge
    always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            out_shift <= '0;
        end else if (bit_count == LOAD_EDGE && !command[7]) begin
            out_shift <= read_word;
        end else begin
            out_shift <= {out_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = out_shift[15];

    // Hold requests, which only the pad reset clears
    always_ff @(posedge spi_sclk or negedge spi_rst_n_pad) begin
        if (!spi_rst_n_pad) begin
            read_toggle   <= 1'b0;
            read_address  <= '0;
            write_toggle  <= 1'b0;
            write_address <= '0;
            write_data    <= '0;
        end else begin
            if (bit_count == COMMAND_EDGE && !shift[6]) begin
                read_toggle  <= ~read_toggle;
                read_address <= {shift[5:0], spi_mosi};
            end
            if (bit_count == WRITE_EDGE && command[7]) begin
                write_toggle  <= ~write_toggle;
                write_address <= command[6:0];
                write_data    <= {shift[14:0], spi_mosi};
            end
        end
    end

endmodule
