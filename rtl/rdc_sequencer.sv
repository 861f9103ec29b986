// Host sequencer

module rdc_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       read_gate,
    input  logic       load_request,
    input  logic       bist_request,
    input  logic       presets_valid,
    input  logic       capture_soft_reset,
    input  logic       datapath_soft_reset,
    input  logic       work_write,
    input  logic       detector_drained,
    input  logic       load_done,
    input  logic       bist_finish,
    output logic       read_active,
    output logic       drain_active,
    output logic       load_busy,
    output logic       bist_busy,
    output logic       capture_enable,
    output logic       load_start,
    output logic       bist_start,
    output logic [4:0] unit_clock_enable,
    output logic       load_refused,
    output logic       bist_refused,
    output logic       read_deferred
);

    typedef enum logic [2:0] {
        IDLE  = 3'd0,
        READ  = 3'd1,
        DRAIN = 3'd2,
        LOAD  = 3'd3,
        BIST  = 3'd4
    } state_t;

    state_t state;
    state_t state_next;
    logic   gate_sync;
    logic   gate_last;
    logic   gate_rise;
    logic   idle_free;
    logic   load_accept;
    logic   bist_accept;
    logic   units_open;

    // Synchronize the read gate
    rdc_sync2 u_read_gate_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_gate),
        .q     (gate_sync)
    );

    assign gate_rise = gate_sync & ~gate_last;

    // Accept loads and tests only in idle with the read gate low
    assign idle_free   = state == IDLE && !gate_sync;
    assign load_accept = idle_free & load_request & presets_valid;
    assign bist_accept = idle_free & bist_request & ~load_request;

    // Step the host state
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (gate_sync) begin
                    state_next = READ;
                end else if (load_accept) begin
                    state_next = LOAD;
                end else if (bist_accept) begin
                    state_next = BIST;
                end
            end
            READ: begin
                if (!gate_sync) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (detector_drained || datapath_soft_reset) begin
                    state_next = IDLE;
                end
            end
            LOAD: begin
                if (load_done) begin
                    state_next = IDLE;
                end
            end
            BIST: begin
                if (bist_finish) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Keep unit clocks running while busy, in soft reset and for working register writes
    assign units_open = state_next != IDLE || work_write;

    // Open every unit clock while reset is asserted
    // The registers behind the root gates then also see clock edges during reset, so a reset that
    // starts without an edge (power-up in simulation) still clears them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            gate_last         <= 1'b0;
            read_active       <= 1'b0;
            drain_active      <= 1'b0;
            load_busy         <= 1'b0;
            bist_busy         <= 1'b0;
            capture_enable    <= 1'b0;
            load_start        <= 1'b0;
            bist_start        <= 1'b0;
            unit_clock_enable <= 5'b11111;
            load_refused      <= 1'b0;
            bist_refused      <= 1'b0;
            read_deferred     <= 1'b0;
        end else begin
            state                <= state_next;
            gate_last            <= gate_sync;
            read_active          <= state_next == READ;
            drain_active         <= state_next == DRAIN;
            load_busy            <= state_next == LOAD;
            bist_busy            <= state_next == BIST;
            capture_enable       <= state_next == READ && !capture_soft_reset;
            load_start           <= load_accept;
            bist_start           <= bist_accept;
            unit_clock_enable[0] <= units_open | capture_soft_reset;
            unit_clock_enable[1] <= units_open | datapath_soft_reset;
            unit_clock_enable[2] <= units_open | datapath_soft_reset;
            unit_clock_enable[3] <= units_open | datapath_soft_reset;
            unit_clock_enable[4] <= state_next == BIST;
            load_refused         <= load_request & ~load_accept;
            bist_refused         <= bist_request & ~bist_accept;
            read_deferred        <= gate_rise && (state == DRAIN || state == LOAD || state == BIST);
        end
    end

endmodule
