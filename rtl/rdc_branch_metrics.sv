// Branch metric pipeline

module rdc_branch_metrics
  import rdc_detector_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    clear,
  input  logic                                                    preset_valid,
  input  logic [4:0]                                              preset_index,
  input  logic [31:0]                                             preset_data,
  input  logic                                                    pair_valid,
  input  logic [7:0]                                              pair_sample0,
  input  logic [7:0]                                              pair_sample1,
  output logic                                                    metric_valid,
  output logic [STATES-1:0][SLOTS-1:0][BRANCH_METRIC_WIDTH-1:0]   branch_metric,
  output logic [STATES-1:0][SLOTS-1:0][DELTA_WIDTH-1:0]           metric_delta
);

  logic [LEVELS-1:0][7:0]                                   level;
  logic                                                     sample_valid;
  logic [1:0][7:0]                                          sample;
  logic                                                     distance_valid;
  logic [1:0][LEVELS-1:0][DISTANCE_WIDTH-1:0]               distance;
  logic                                                     square_valid;
  logic [1:0][LEVELS-1:0][SAMPLE_METRIC_WIDTH-1:0]          square;
  logic [STATES-1:0][SLOTS-1:0][BRANCH_METRIC_WIDTH-1:0]    branch_sum;

  // target levels from record words 11 to 19
  for (genvar index = 0; index < LEVELS; index++) begin : g_level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level[index] <= 8'(24 * index - 96);
      end else if (preset_valid && preset_index == 5'(11 + index)) begin
        level[index] <= preset_data[7:0];
      end
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      distance_valid <= 1'b0;
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (clear) begin
      sample_valid <= 1'b0;
      distance_valid <= 1'b0;
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      sample_valid <= pair_valid;
      distance_valid <= sample_valid;
      square_valid <= distance_valid;
      metric_valid <= square_valid;
    end
  end

  // Only the input register holds its value between pairs. The stages behind it then settle and
  // stop toggling, so they need no load enable.
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sample[0] <= pair_sample0;
      sample[1] <= pair_sample1;
    end
  end

  // distance to each level, clipped at 63
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < LEVELS; index++) begin : g_distance
      logic signed [8:0] error;
      logic [8:0]        magnitude;

      assign error = $signed({sample[lane][7], sample[lane]}) - $signed({level[index][7], level[index]});
      assign magnitude = error[8] ? 9'(-error) : 9'(error);

      always_ff @(posedge clk) begin
        distance[lane][index] <= (magnitude[8:6] != 3'b000) ? 6'd63 : magnitude[5:0];
      end

      // squared distance over 16
      logic [11:0] product;

      assign product = 12'(distance[lane][index]) * 12'(distance[lane][index]);

      always_ff @(posedge clk) begin
        square[lane][index] <= product[11:4];
      end
    end
  end

  // transition metrics and their differences inside each state
  for (genvar state = 0; state < STATES; state++) begin : g_state
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot < slot_count(state)) begin : g_used
        logic [BRANCH_METRIC_WIDTH-1:0] metric;

        assign branch_sum[state][slot] = BRANCH_METRIC_WIDTH'(square[0][level_index(state, slot, 0)])
                                       + BRANCH_METRIC_WIDTH'(square[1][level_index(state, slot, 1)]);

        always_ff @(posedge clk) begin
          metric <= branch_sum[state][slot];
        end

        assign branch_metric[state][slot] = metric;
      end else begin : g_unused
        assign branch_sum[state][slot] = '0;
        assign branch_metric[state][slot] = '0;
      end
    end

    // A pair of predecessors that agree in their newer bit gives the same second-lane level, so its
    // difference needs the first lane alone.
    for (genvar pair = 0; pair < SLOTS; pair++) begin : g_delta
      localparam int FIRST = (pair == 2) ? 1 : 0;
      localparam int SECOND = (pair == 0) ? 1 : 2;

      if (SECOND < slot_count(state)) begin : g_used
        localparam int FIRST0 = level_index(state, FIRST, 0);
        localparam int FIRST1 = level_index(state, FIRST, 1);
        localparam int SECOND0 = level_index(state, SECOND, 0);
        localparam int SECOND1 = level_index(state, SECOND, 1);

        logic [DELTA_WIDTH-1:0] delta;
        logic [DELTA_WIDTH-1:0] delta_next;

        if (FIRST1 == SECOND1) begin : g_one_lane
          assign delta_next = DELTA_WIDTH'(square[0][FIRST0]) - DELTA_WIDTH'(square[0][SECOND0]);
        end else begin : g_two_lanes
          assign delta_next = DELTA_WIDTH'(square[0][FIRST0]) + DELTA_WIDTH'(square[1][FIRST1])
                            - DELTA_WIDTH'(square[0][SECOND0]) - DELTA_WIDTH'(square[1][SECOND1]);
        end

        always_ff @(posedge clk) begin
          delta <= delta_next;
        end

        assign metric_delta[state][pair] = delta;
      end else begin : g_unused
        assign metric_delta[state][pair] = '0;
      end
    end
  end

endmodule
