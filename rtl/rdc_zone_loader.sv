// Zone preset loader

module rdc_zone_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load_start,
    input  logic [3:0]  zone,
    output logic        load_done,
    input  logic        register_enable,
    input  logic        register_write,
    input  logic        register_select,
    input  logic [7:0]  register_address,
    input  logic [31:0] register_write_data,
    input  logic        work_write,
    input  logic [4:0]  work_index,
    input  logic [31:0] work_data,
    output logic        memory_enable0,
    output logic        memory_enable1,
    output logic        memory_write,
    output logic [7:0]  memory_address,
    output logic [31:0] memory_write_data,
    input  logic [31:0] memory_read_data0,
    input  logic [31:0] memory_read_data1,
    output logic        preset_valid,
    output logic [4:0]  preset_index,
    output logic [31:0] preset_data
);

    localparam logic [5:0] READ_STEPS    = 6'd32;
    localparam logic [5:0] FIRST_WORD    = 6'd3;
    localparam logic [5:0] LAST_WORD     = 6'd34;

    logic       active;
    logic [5:0] step;
    logic       read_issue;
    logic       word_ready;
    logic [4:0] word_number;

    // Step through the record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step   <= '0;
        end else if (load_start) begin
            active <= 1'b1;
            step   <= '0;
        end else if (active) begin
            step <= step + 1'b1;
            if (load_done) begin
                active <= 1'b0;
            end
        end
    end

    // Read both memories every other cycle
    assign read_issue = active && step < READ_STEPS && !step[0];

    // Give the memories to the loader while it runs
    assign memory_enable0    = active ? read_issue : register_enable & ~register_select;
    assign memory_enable1    = active ? read_issue : register_enable & register_select;
    assign memory_write      = ~active & register_write;
    assign memory_address    = active ? {zone, step[4:1]} : register_address;
    assign memory_write_data = register_write_data;

    // Send the word of P0, then the word of P1 held in its output register
    assign word_ready  = active && step >= FIRST_WORD && step <= LAST_WORD;
    assign word_number = 5'(step - FIRST_WORD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preset_valid <= 1'b0;
            preset_index <= '0;
            preset_data  <= '0;
        end else if (word_ready) begin
            preset_valid <= 1'b1;
            preset_index <= {word_number[0], word_number[4:1]};
            preset_data  <= word_number[0] ? memory_read_data1 : memory_read_data0;
        end else if (work_write) begin
            preset_valid <= 1'b1;
            preset_index <= work_index;
            preset_data  <= work_data;
        end else begin
            preset_valid <= 1'b0;
        end
    end

    assign load_done = active && step == LAST_WORD + 1'b1;

endmodule
