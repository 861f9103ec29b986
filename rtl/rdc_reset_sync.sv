// Reset synchronizer

module rdc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode so the pad reset reaches every register
    // A kit multiplexer keeps the raw reset behind the select, because logic built from gates let it
    // reach every register's reset pin beside the synchronizer in function mode.
    sg13g2_mux2_1 u_mux (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
