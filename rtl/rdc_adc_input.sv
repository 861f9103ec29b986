// ADC input registers

module rdc_adc_input (
    input  logic        adc_clk,
    input  logic        adc_gated_clk,
    input  logic        adc_rst_n,
    input  logic        capture_enable,
    input  logic        soft_rst_n,
    input  logic [15:0] adc_data,
    output logic        gate_enable,
    output logic        write_clear,
    output logic        write_valid,
    output logic [15:0] write_data
);

    logic enable_sync;
    logic clear_sync;
    logic enable_last;

    // Synchronize enable and soft reset on the free-running clock
    rdc_sync2 #(
        .WIDTH (2)
    ) u_control_sync (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     ({~soft_rst_n, capture_enable}),
        .q     ({clear_sync, enable_sync})
    );

    // Hold the gate open one edge after the enable falls, so the last valid clears
    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= enable_sync;
        end
    end

    // Open the ADC clock gate during reset too, as the root gates are
    assign gate_enable = enable_sync | enable_last | clear_sync | ~adc_rst_n;
    assign write_clear = clear_sync;

    // Register ADC words
    always_ff @(posedge adc_gated_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            write_valid <= 1'b0;
            write_data  <= '0;
        end else if (clear_sync) begin
            write_valid <= 1'b0;
            write_data  <= '0;
        end else begin
            write_valid <= enable_sync;
            write_data  <= adc_data;
        end
    end

endmodule
