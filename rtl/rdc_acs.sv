// Radix-4 add-compare-select

module rdc_acs
  import rdc_detector_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    clear,
  input  logic                                                    metric_valid,
  input  logic [STATES-1:0][SLOTS-1:0][BRANCH_METRIC_WIDTH-1:0]   branch_metric,
  input  logic [STATES-1:0][SLOTS-1:0][DELTA_WIDTH-1:0]           metric_delta,
  output logic                                                    decision_valid,
  output logic [DECISION_WIDTH-1:0]                               decision,
  output logic [9:0]                                              decision_step,
  output logic                                                    block_end,
  output logic [9:0]                                              step_count,
  output logic [STATES-1:0][PATH_METRIC_WIDTH-1:0]                path_metric
);

  localparam int W = PATH_METRIC_WIDTH;

  logic [STATES-1:0][W-1:0]   metric_next;
  logic [DECISION_WIDTH-1:0]  decision_next;
  logic                       wrapped;

  // survivor choice for each state
  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [slot_count(state)-1:0][W-1:0] candidate;

    for (genvar slot = 0; slot < slot_count(state); slot++) begin : g_candidate
      assign candidate[slot] = path_metric[predecessor_index(state, slot)] + W'(branch_metric[state][slot]);
    end

    // Each comparison adds the precomputed branch difference to the path difference, so it runs
    // beside the candidate adders instead of behind them.
    if (slot_count(state) == 3) begin : g_three
      logic [W-1:0] difference01;
      logic [W-1:0] difference02;
      logic [W-1:0] difference12;
      logic         pick0;
      logic         pick1;
      logic         pick2;

      assign difference01 = path_metric[predecessor_index(state, 0)] - path_metric[predecessor_index(state, 1)]
                          + W'($signed(metric_delta[state][0]));
      assign difference02 = path_metric[predecessor_index(state, 0)] - path_metric[predecessor_index(state, 2)]
                          + W'($signed(metric_delta[state][1]));
      assign difference12 = path_metric[predecessor_index(state, 1)] - path_metric[predecessor_index(state, 2)]
                          + W'($signed(metric_delta[state][2]));
      assign pick0 = difference01[W-1] & difference02[W-1];
      assign pick1 = ~difference01[W-1] & difference12[W-1];
      assign pick2 = ~pick0 & ~pick1;
      assign metric_next[state] = ({W{pick0}} & candidate[0])
                                | ({W{pick1}} & candidate[1])
                                | ({W{pick2}} & candidate[2]);
      assign decision_next[2*state +: 2] = ({2{pick0}} & slot_bits(state, 0))
                                         | ({2{pick1}} & slot_bits(state, 1))
                                         | ({2{pick2}} & slot_bits(state, 2));
    end else begin : g_two
      logic [W-1:0] difference01;

      assign difference01 = path_metric[predecessor_index(state, 0)] - path_metric[predecessor_index(state, 1)]
                          + W'($signed(metric_delta[state][0]));
      assign metric_next[state] = difference01[W-1] ? candidate[0] : candidate[1];
      assign decision_next[2*state +: 2] = difference01[W-1] ? slot_bits(state, 0) : slot_bits(state, 1);
    end
  end

  // path metrics, modulo 2^W
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else if (clear) begin
      path_metric <= '0;
    end else if (metric_valid) begin
      path_metric <= metric_next;
    end
  end

  // decision word and step number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      block_end <= 1'b0;
      step_count <= '0;
      wrapped <= 1'b0;
    end else if (clear) begin
      decision_valid <= 1'b0;
      block_end <= 1'b0;
      step_count <= '0;
      wrapped <= 1'b0;
    end else begin
      decision_valid <= metric_valid;
      block_end <= metric_valid && step_count[6:0] == 7'h7f && (step_count[9:7] != 3'd0 || wrapped);
      if (metric_valid) begin
        step_count <= step_count + 10'd1;
      end
      if (metric_valid && step_count == 10'h3ff) begin
        wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decision <= decision_next;
    decision_step <= step_count;
  end

endmodule
