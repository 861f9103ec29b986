// LMS replica filter on delayed samples

module rdc_replica_filter #(
    parameter int TAPS = 7
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        restart,
    input  logic [TAPS-1:0][7:0]        taps,
    input  logic                        push,
    input  logic [15:0]                 pair,
    input  logic                        start,
    output logic [TAPS-1:0][7:0]        window,
    output logic                        busy,
    output logic                        sum_valid,
    output logic signed [15+$clog2(TAPS):0] sum
);

    localparam int SUM_WIDTH = 16 + $clog2(TAPS);

    logic [TAPS-2:0][7:0]  delayed;
    logic [TAPS:0][7:0]    pushed;
    logic                  loaded;
    logic                  product_valid;
    logic [TAPS-1:0][15:0] product;
    logic signed [SUM_WIDTH-1:0] total;

    // Shift in each delayed pair, newest sample at index 0
    assign pushed = {delayed, pair[7:0], pair[15:8]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed <= '0;
        end else if (push) begin
            delayed <= pushed[TAPS-2:0];
        end
    end

    // Hold the lane 0 window of the pushed pair until the update
    // Tap TAPS-1 takes the earlier sample of the newest pair.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else if (start) begin
            for (int i = 0; i < TAPS; i++) begin
                window[i] <= pushed[TAPS-i];
            end
        end
    end

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded        <= 1'b0;
            product_valid <= 1'b0;
            product       <= '0;
        end else begin
            loaded        <= start & ~restart;
            product_valid <= loaded & ~restart;
            for (int i = 0; i < TAPS; i++) begin
                product[i] <= 16'($signed(taps[i]) * $signed(window[i]));
            end
        end
    end

    // Sum
    always_comb begin
        total = '0;
        for (int i = 0; i < TAPS; i++) begin
            total = total + SUM_WIDTH'($signed(product[i]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum       <= '0;
        end else begin
            sum_valid <= product_valid & ~restart;
            sum       <= total;
        end
    end

    assign busy = loaded | product_valid | sum_valid;

endmodule
