// Asynchronous FIFO with Gray pointers

module rdc_async_fifo #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 16
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_clear,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_clear,
    input  logic             read_drain,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    output logic             read_busy,
    output logic             overflow
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    logic [WIDTH-1:0]        memory [DEPTH];
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] read_gray_sync;
    logic                    full;
    logic                    write_accept;
    logic                    overflow_toggle;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] write_gray_sync;
    logic [POINTER_BITS-1:0] write_binary_sync;
    logic [POINTER_BITS-1:0] level;
    logic                    pop;
    logic                    overflow_sync;
    logic                    overflow_last;

    // Bring the read pointer into the write domain
    rdc_sync2 #(
        .WIDTH (POINTER_BITS)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    // Detect full
    assign full = write_gray == {~read_gray_sync[POINTER_BITS-1 -: 2], read_gray_sync[POINTER_BITS-3:0]};

    assign write_accept      = write_valid & ~full;
    assign write_binary_next = write_binary + 1'b1;

    // Advance write pointer
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Store words
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            for (int index = 0; index < DEPTH; index++) begin
                memory[index] <= '0;
            end
        end else if (write_accept & ~write_clear) begin
            memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // Flag words that find the FIFO full
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (write_valid & full & ~write_clear) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    // Bring the write pointer into the read domain
    rdc_sync2 #(
        .WIDTH (POINTER_BITS)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // Convert to binary
    always_comb begin
        write_binary_sync[POINTER_BITS-1] = write_gray_sync[POINTER_BITS-1];
        for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
            write_binary_sync[bit_index] = write_binary_sync[bit_index+1] ^ write_gray_sync[bit_index];
        end
    end

    assign level = write_binary_sync - read_binary;

    // Pop with two words visible, or one once the read has ended
    assign pop = ~read_clear & ((level > 1) | ((level != 0) & read_drain));

    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
            read_data   <= '0;
        end else if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
            read_data   <= '0;
        end else begin
            read_valid <= pop;
            if (pop) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                read_data   <= memory[read_binary[ADDRESS_BITS-1:0]];
            end
        end
    end

    assign read_busy = (level != 0) | read_valid;

    // Turn the overflow toggle into a pulse
    rdc_sync2 u_overflow_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_last <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            overflow_last <= overflow_sync;
            overflow      <= overflow_sync ^ overflow_last;
        end
    end

endmodule
