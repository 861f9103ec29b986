// Sample pairing

module rdc_pairing (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic [1:0] sample_valid,
    input  logic [7:0] sample0,
    input  logic [7:0] sample1,
    output logic       pair_valid,
    output logic [7:0] pair_sample0,
    output logic [7:0] pair_sample1
);

    logic       waiting;
    logic [7:0] waiting_sample;
    logic       complete;

    // A pair completes when two samples are at hand
    assign complete = waiting ? sample_valid[0] : sample_valid[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid     <= 1'b0;
            pair_sample0   <= '0;
            pair_sample1   <= '0;
            waiting        <= 1'b0;
            waiting_sample <= '0;
        end else if (restart) begin
            pair_valid     <= 1'b0;
            waiting        <= 1'b0;
        end else begin
            pair_valid <= complete;
            if (complete) begin
                pair_sample0 <= waiting ? waiting_sample : sample0;
                pair_sample1 <= waiting ? sample0 : sample1;
            end
            if (sample_valid[0] && !sample_valid[1]) begin
                waiting <= ~waiting;
            end
            if (waiting ? sample_valid[1] : (sample_valid[0] && !sample_valid[1])) begin
                waiting_sample <= waiting ? sample1 : sample0;
            end
        end
    end

endmodule
