// March C- memory test engine

module rdc_bist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_start,
    input  logic [7:0] mismatch,
    output logic       bist_select,
    output logic       bist_write,
    output logic       bist_read,
    output logic [7:0] bist_address,
    output logic       bist_pattern,
    output logic       bist_finish,
    output logic       bist_done,
    output logic       bist_fail,
    output logic [7:0] bist_result
);

    localparam logic [2:0] ELEMENT_LAST = 3'd5;
    localparam logic [3:0] TAIL_CYCLES  = 4'd8;

    logic       running;
    logic [2:0] element;
    logic [7:0] address;
    logic       write_phase;
    logic [3:0] tail;
    logic       descending;
    logic       write_only;
    logic       read_only;
    logic       op_write;
    logic       op_read;
    logic       address_done;
    logic       element_done;
    logic [2:0] element_next;

    // Decode the March C- element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign descending = element == 3'd3 || element == 3'd4;
    assign write_only = element == 3'd0;
    assign read_only  = element == ELEMENT_LAST;
    assign op_write   = write_only | (~read_only & write_phase);
    assign op_read    = read_only | (~write_only & ~write_phase);

    // Reads and writes of one address take separate cycles
    assign address_done = op_write ? (write_only | write_phase) : read_only;
    assign element_done = address_done && (descending ? address == 8'h00 : address == 8'hff);
    assign element_next = element + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            element     <= '0;
            address     <= '0;
            write_phase <= 1'b0;
            tail        <= '0;
            bist_finish <= 1'b0;
        end else begin
            bist_finish <= 1'b0;
            if (bist_start) begin
                running     <= 1'b1;
                element     <= '0;
                address     <= '0;
                write_phase <= 1'b0;
                tail        <= TAIL_CYCLES;
            end else if (running) begin
                if (!address_done) begin
                    write_phase <= 1'b1;
                end else if (element_done) begin
                    write_phase <= 1'b0;
                    if (element == ELEMENT_LAST) begin
                        running <= 1'b0;
                    end else begin
                        element <= element_next;
                        address <= (element_next == 3'd3 || element_next == 3'd4) ? 8'hff : 8'h00;
                    end
                end else begin
                    write_phase <= 1'b0;
                    address     <= descending ? address - 1'b1 : address + 1'b1;
                end
            end else if (tail != 4'd0) begin
                tail <= tail - 1'b1;
                if (tail == 4'd1) begin
                    bist_finish <= 1'b1;
                end
            end
        end
    end

    // Register the memory test bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_select  <= 1'b0;
            bist_write   <= 1'b0;
            bist_read    <= 1'b0;
            bist_address <= '0;
            bist_pattern <= 1'b0;
        end else begin
            bist_select  <= running | (tail != 4'd0);
            bist_write   <= running & op_write;
            bist_read    <= running & op_read;
            bist_address <= address;
            bist_pattern <= op_write ? element[0] : ~element[0];
        end
    end

    // Collect per-memory failures
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_result <= '0;
            bist_done   <= 1'b0;
            bist_fail   <= 1'b0;
        end else if (bist_start) begin
            bist_result <= '0;
            bist_done   <= 1'b0;
            bist_fail   <= 1'b0;
        end else begin
            if (bist_select) begin
                bist_result <= bist_result | mismatch;
            end
            if (bist_finish) begin
                bist_done <= 1'b1;
                bist_fail <= |bist_result;
            end
        end
    end

endmodule
