// Host register file

module rdc_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_toggle,
    input  logic [6:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        read_toggle,
    input  logic [6:0]  read_address,
    output logic [15:0] read_word,
    output logic        capture_soft_reset,
    output logic        datapath_soft_reset,
    output logic        adapt_enable,
    output logic        agc_enable,
    output logic        baseline_enable,
    output logic        timing_loop_enable,
    output logic [3:0]  status_select,
    output logic [11:0] status,
    output logic [3:0]  zone,
    output logic        load_request,
    output logic        bist_request,
    output logic        presets_valid,
    input  logic        read_active,
    input  logic        drain_active,
    input  logic        load_busy,
    input  logic        bist_busy,
    input  logic        bist_started,
    input  logic        load_refused_event,
    input  logic        bist_refused_event,
    input  logic        read_deferred_event,
    input  logic        fifo_overflow_event,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [7:0]  bist_result,
    input  logic [7:0]  gain_code,
    input  logic [7:0]  baseline_offset,
    input  logic [15:0] frequency_word,
    input  logic [3:0]  hangup_moves,
    output logic [3:0]  tap_select,
    input  logic [7:0]  tap_value,
    output logic        memory_enable,
    output logic        memory_write,
    output logic        memory_select,
    output logic [7:0]  memory_address,
    output logic [31:0] memory_write_data,
    input  logic [31:0] memory_read_data0,
    input  logic [31:0] memory_read_data1,
    output logic        work_write,
    output logic [4:0]  work_index,
    output logic [31:0] work_data
);

    localparam logic [6:0]  ADDRESS_ID             = 7'h00;
    localparam logic [6:0]  ADDRESS_CONTROL        = 7'h01;
    localparam logic [6:0]  ADDRESS_STATUS         = 7'h02;
    localparam logic [6:0]  ADDRESS_COMMAND        = 7'h03;
    localparam logic [6:0]  ADDRESS_ZONE           = 7'h04;
    localparam logic [6:0]  ADDRESS_PRESET_ADDR    = 7'h05;
    localparam logic [6:0]  ADDRESS_PRESET_DATA_LO = 7'h06;
    localparam logic [6:0]  ADDRESS_PRESET_DATA_HI = 7'h07;
    localparam logic [6:0]  ADDRESS_BIST_RESULT    = 7'h08;
    localparam logic [6:0]  ADDRESS_GAIN           = 7'h09;
    localparam logic [6:0]  ADDRESS_BASELINE       = 7'h0a;
    localparam logic [6:0]  ADDRESS_FREQUENCY      = 7'h0b;
    localparam logic [6:0]  ADDRESS_HANGUP         = 7'h0c;
    localparam logic [6:0]  ADDRESS_TAP_LAST       = 7'h1a;
    localparam logic [15:0] CHIP_ID                = 16'h4852;
    localparam logic [8:0]  PRESET_LAST            = 9'd511;
    localparam logic [1:0]  MEMORY_LATENCY         = 2'd3;

    logic [1:0]  toggle_sync;
    logic [1:0]  toggle_last;
    logic        write_request;
    logic        read_request;
    logic [3:0]  control_enables;
    logic [8:0]  preset_address;
    logic [15:0] staging;
    logic        sequence_ok;
    logic        load_refused;
    logic        bist_refused;
    logic        fifo_overflow;
    logic        read_deferred;
    logic        access_refused;
    logic        refuse_access;
    logic        preset_write;
    logic        preset_read;
    logic        write_pending;
    logic        write_issue;
    logic        read_pending;
    logic        read_issue;
    logic        read_waiting;
    logic [1:0]  read_delay;
    logic        read_from_memory;
    logic        read_memory_select;
    logic [6:0]  read_target;
    logic [31:0] memory_word;
    logic [15:0] read_value;

    // Bring SPI requests into the core clock
    rdc_sync2 #(
        .WIDTH (2)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({read_toggle, write_toggle}),
        .q     (toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_last <= 2'b00;
        end else begin
            toggle_last <= toggle_sync;
        end
    end

    assign write_request = toggle_sync[0] ^ toggle_last[0];
    assign read_request  = toggle_sync[1] ^ toggle_last[1];

    // Decode preset and working register accesses
    assign preset_write  = write_request && (write_address == ADDRESS_PRESET_DATA_LO || write_address == ADDRESS_PRESET_DATA_HI);
    assign preset_read   = read_request && (read_address == ADDRESS_PRESET_DATA_LO || read_address == ADDRESS_PRESET_DATA_HI);
    assign refuse_access = (bist_busy & (preset_write | preset_read))
                         | ((load_busy | bist_busy) & write_request & write_address[6:5] == 2'b01);

    assign work_write = write_request & write_address[6:5] == 2'b01 & ~load_busy & ~bist_busy;
    assign work_index = write_address[4:0];
    assign work_data  = {staging, write_data};

    // Hold control, zone and staging registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_soft_reset  <= 1'b0;
            datapath_soft_reset <= 1'b0;
            control_enables     <= 4'b1111;
            status_select       <= 4'd0;
            zone                <= 4'd0;
            staging             <= '0;
        end else if (write_request) begin
            if (write_address == ADDRESS_CONTROL) begin
                capture_soft_reset  <= write_data[0];
                datapath_soft_reset <= write_data[1];
                control_enables     <= write_data[5:2];
                status_select       <= write_data[11:8];
            end
            if (write_address == ADDRESS_ZONE) begin
                zone <= write_data[3:0];
            end
            if (write_address == ADDRESS_PRESET_DATA_HI && !bist_busy) begin
                staging <= write_data;
            end
        end
    end

    assign adapt_enable       = control_enables[0];
    assign agc_enable         = control_enables[1];
    assign baseline_enable    = control_enables[2];
    assign timing_loop_enable = control_enables[3];

    // Issue commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request <= 1'b0;
            bist_request <= 1'b0;
        end else begin
            load_request <= write_request && write_address == ADDRESS_COMMAND && write_data[0];
            bist_request <= write_request && write_address == ADDRESS_COMMAND && write_data[1];
        end
    end

    // Write preset words once the loader has released the memories
    assign write_issue = write_pending & ~load_busy;
    assign read_issue  = read_pending & ~load_busy & ~write_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (write_request && write_address == ADDRESS_PRESET_DATA_LO && !bist_busy) begin
            write_pending <= 1'b1;
        end else if (write_issue) begin
            write_pending <= 1'b0;
        end
    end

    assign memory_enable     = write_issue | read_issue;
    assign memory_write      = write_issue;
    assign memory_select     = preset_address[4];
    assign memory_address    = {preset_address[8:5], preset_address[3:0]};
    assign memory_write_data = {staging, write_data};

    // Track the preset address and a complete image
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preset_address <= '0;
            sequence_ok    <= 1'b1;
            presets_valid  <= 1'b0;
        end else if (bist_started) begin
            sequence_ok   <= 1'b0;
            presets_valid <= 1'b0;
        end else if (write_issue) begin
            preset_address <= preset_address + 1'b1;
            if (preset_address == PRESET_LAST && sequence_ok) begin
                presets_valid <= 1'b1;
            end
        end else if (write_request && write_address == ADDRESS_PRESET_ADDR) begin
            preset_address <= write_data[8:0];
            sequence_ok    <= write_data[8:0] == 9'd0 || (sequence_ok && write_data[8:0] == preset_address);
        end
    end

    // Set and clear sticky flags, with the set taking priority
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_refused   <= 1'b0;
            bist_refused   <= 1'b0;
            fifo_overflow  <= 1'b0;
            read_deferred  <= 1'b0;
            access_refused <= 1'b0;
        end else begin
            if (write_request && write_address == ADDRESS_STATUS) begin
                load_refused   <= load_refused & ~write_data[7];
                bist_refused   <= bist_refused & ~write_data[8];
                fifo_overflow  <= fifo_overflow & ~write_data[9];
                read_deferred  <= read_deferred & ~write_data[10];
                access_refused <= access_refused & ~write_data[11];
            end
            if (load_refused_event) begin
                load_refused <= 1'b1;
            end
            if (bist_refused_event) begin
                bist_refused <= 1'b1;
            end
            if (fifo_overflow_event) begin
                fifo_overflow <= 1'b1;
            end
            if (read_deferred_event) begin
                read_deferred <= 1'b1;
            end
            if (refuse_access) begin
                access_refused <= 1'b1;
            end
        end
    end

    assign status = {access_refused, read_deferred, fifo_overflow, bist_refused, load_refused,
                     presets_valid, bist_fail, bist_done, bist_busy, load_busy, drain_active, read_active};

    // Sequence register reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending       <= 1'b0;
            read_waiting       <= 1'b0;
            read_delay         <= 2'd0;
            read_from_memory   <= 1'b0;
            read_memory_select <= 1'b0;
            read_target        <= '0;
            tap_select         <= '0;
        end else if (read_request) begin
            read_target      <= read_address;
            tap_select       <= read_address[3:0];
            read_from_memory <= preset_read & ~bist_busy;
            read_pending     <= preset_read & ~bist_busy;
            read_waiting     <= ~preset_read | bist_busy;
            read_delay       <= 2'd1;
        end else if (read_issue) begin
            read_pending       <= 1'b0;
            read_waiting       <= 1'b1;
            read_delay         <= MEMORY_LATENCY;
            read_memory_select <= preset_address[4];
        end else if (read_waiting) begin
            read_delay <= read_delay - 1'b1;
            if (read_delay == 2'd0) begin
                read_waiting <= 1'b0;
            end
        end
    end

    assign memory_word = read_memory_select ? memory_read_data1 : memory_read_data0;

    // Select the addressed register
    always_comb begin
        read_value = 16'h0000;
        case (read_target)
            ADDRESS_ID:             read_value = CHIP_ID;
            ADDRESS_CONTROL:        read_value = {4'b0000, status_select, 2'b00, control_enables, datapath_soft_reset, capture_soft_reset};
            ADDRESS_STATUS:         read_value = {4'b0000, status};
            ADDRESS_ZONE:           read_value = {12'h000, zone};
            ADDRESS_PRESET_ADDR:    read_value = {7'b0000000, preset_address};
            ADDRESS_PRESET_DATA_LO: read_value = read_from_memory ? memory_word[15:0] : 16'h0000;
            ADDRESS_PRESET_DATA_HI: read_value = read_from_memory ? memory_word[31:16] : 16'h0000;
            ADDRESS_BIST_RESULT:    read_value = {8'h00, bist_result};
            ADDRESS_GAIN:           read_value = {8'h00, gain_code};
            ADDRESS_BASELINE:       read_value = {8'h00, baseline_offset};
            ADDRESS_FREQUENCY:      read_value = frequency_word;
            ADDRESS_HANGUP:         read_value = {12'h000, hangup_moves};
            default: begin
                if (read_target[6:4] == 3'b001 && read_target <= ADDRESS_TAP_LAST) begin
                    read_value = {{8{tap_value[7]}}, tap_value};
                end
            end
        endcase
    end

    // Hold the read word for the SPI side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (read_waiting && read_delay == 2'd0) begin
            read_word <= read_value;
        end
    end

endmodule
