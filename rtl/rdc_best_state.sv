// Best state search

module rdc_best_state
  import rdc_detector_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        clear,
  input  logic [STATES-1:0][PATH_METRIC_WIDTH-1:0]    path_metric,
  input  logic                                        block_end,
  input  logic [2:0]                                  block_number,
  output logic [3:0]                                  best_state,
  output logic                                        request,
  output logic [2:0]                                  request_block
);

  localparam int W = PATH_METRIC_WIDTH;

  logic [4:0]         first_choice;
  logic [4:0][W-1:0]  first_metric;
  logic [1:0][1:0]    second_choice;
  logic               second_last;
  logic [2:0][W-1:0]  second_metric;
  logic [1:0]         block_end_delay;
  logic [1:0][2:0]    block_number_delay;

  // Three registered rounds: ten to five, five to three, three to one. A difference with its
  // top bit set means the first metric is smaller.
  for (genvar pair = 0; pair < 5; pair++) begin : g_first
    logic [W-1:0] difference;

    assign difference = path_metric[2*pair] - path_metric[2*pair+1];

    always_ff @(posedge clk) begin
      first_choice[pair] <= !difference[W-1];
      first_metric[pair] <= difference[W-1] ? path_metric[2*pair] : path_metric[2*pair+1];
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_second
    logic [W-1:0] difference;

    assign difference = first_metric[2*pair] - first_metric[2*pair+1];

    always_ff @(posedge clk) begin
      second_choice[pair] <= difference[W-1] ? {1'b0, first_choice[2*pair]} : {1'b1, first_choice[2*pair+1]};
      second_metric[pair] <= difference[W-1] ? first_metric[2*pair] : first_metric[2*pair+1];
    end
  end

  always_ff @(posedge clk) begin
    second_last <= first_choice[4];
    second_metric[2] <= first_metric[4];
  end

  // last round as a three-way select
  logic [W-1:0] difference01;
  logic [W-1:0] difference02;
  logic [W-1:0] difference12;
  logic [3:0]   winner;

  assign difference01 = second_metric[0] - second_metric[1];
  assign difference02 = second_metric[0] - second_metric[2];
  assign difference12 = second_metric[1] - second_metric[2];

  always_comb begin
    if (difference01[W-1] && difference02[W-1]) begin
      winner = {2'b00, second_choice[0]};
    end else if (!difference01[W-1] && difference12[W-1]) begin
      winner = {2'b01, second_choice[1]};
    end else begin
      winner = {3'b100, second_last};
    end
  end

  always_ff @(posedge clk) begin
    best_state <= 4'b0000;
    for (int index = 0; index < STATES; index++) begin
      if (winner == 4'(index)) begin
        best_state <= state_pattern(index);
      end
    end
  end

  // block tags in step with the rounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_delay <= '0;
      request <= 1'b0;
    end else if (clear) begin
      block_end_delay <= '0;
      request <= 1'b0;
    end else begin
      block_end_delay <= {block_end_delay[0], block_end};
      request <= block_end_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    block_number_delay <= {block_number_delay[0], block_number};
    request_block <= block_number_delay[1];
  end

endmodule
