// Preset memory macro for equivalence checks

// The array is a box whose word can be anything, so a proof holds for any contents. Only the read
// register is modelled, because the wrappers rely on A_DOUT holding between reads: it loads on a
// clock edge with A_MEN and A_REN high and keeps its value otherwise, as in the kit's functional
// model. The test port is left out, since every wrapper ties A_BIST_EN low.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic [31:0] array_word;

    rdc_macro_array u_array (
        .clk     (A_CLK),
        .enable  (A_MEN),
        .write   (A_WEN),
        .read    (A_REN),
        .address (A_ADDR),
        .data    (A_DIN),
        .mask    (A_BM),
        .word    (array_word)
    );

    // Load the read register on reads alone
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            A_DOUT <= array_word;
        end
    end

endmodule

// Array of unknown contents
module rdc_macro_array (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    input  logic [31:0] mask,
    output logic [31:0] word
);
endmodule
