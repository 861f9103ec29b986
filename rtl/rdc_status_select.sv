// Status pin select

module rdc_status_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  status_select,
    input  logic [11:0] status,
    output logic        status_bit
);

    logic selected;

    always_comb begin
        case (status_select)
            4'd0:    selected = status[0];
            4'd1:    selected = status[4];
            4'd2:    selected = status[5];
            4'd3:    selected = status[6];
            4'd4:    selected = status[2];
            4'd5:    selected = status[1];
            4'd6:    selected = status[10];
            4'd7:    selected = status[9];
            default: selected = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_bit <= 1'b0;
        end else begin
            status_bit <= selected;
        end
    end

endmodule
