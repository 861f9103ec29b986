// Detector trellis definitions

package rdc_detector_pkg;

  localparam int STATES = 10;
  localparam int SLOTS = 3;
  localparam int LEVELS = 9;
  localparam int DISTANCE_WIDTH = 6;
  localparam int SAMPLE_METRIC_WIDTH = 8;
  localparam int BRANCH_METRIC_WIDTH = 9;
  localparam int DELTA_WIDTH = 10;
  localparam int DECISION_WIDTH = 2 * STATES;

  // A branch metric is at most 2 x 248 = 496 and every state reaches every other one in three
  // steps, so the spread stays below 3 x 496 < 2^11. Two bits above that give 13.
  localparam int PATH_METRIC_WIDTH = 13;

  // state patterns, bit 3 oldest
  function automatic logic [3:0] state_pattern(input int index);
    case (index)
      0: state_pattern = 4'b0000;
      1: state_pattern = 4'b0001;
      2: state_pattern = 4'b0011;
      3: state_pattern = 4'b0110;
      4: state_pattern = 4'b0111;
      5: state_pattern = 4'b1000;
      6: state_pattern = 4'b1001;
      7: state_pattern = 4'b1100;
      8: state_pattern = 4'b1110;
      default: state_pattern = 4'b1111;
    endcase
  endfunction

  function automatic int state_index(input logic [3:0] pattern);
    state_index = 0;
    for (int index = 0; index < STATES; index++) begin
      if (state_pattern(index) == pattern) begin
        state_index = index;
      end
    end
  endfunction

  // predecessors, two when the oldest bits differ and three when they match
  function automatic int slot_count(input int index);
    logic [3:0] pattern;
    pattern = state_pattern(index);
    slot_count = (pattern[3] == pattern[2]) ? 3 : 2;
  endfunction

  // the two bits that a predecessor in a slot drops, bit 1 oldest
  function automatic logic [1:0] slot_bits(input int index, input int slot);
    logic [3:0] pattern;
    pattern = state_pattern(index);
    case (pattern[3:2])
      2'b00: slot_bits = (slot == 0) ? 2'b00 : (slot == 1) ? 2'b10 : 2'b11;
      2'b01: slot_bits = (slot == 0) ? 2'b00 : 2'b10;
      2'b10: slot_bits = (slot == 0) ? 2'b01 : 2'b11;
      default: slot_bits = (slot == 0) ? 2'b00 : (slot == 1) ? 2'b01 : 2'b11;
    endcase
  endfunction

  function automatic int predecessor_index(input int index, input int slot);
    logic [3:0] pattern;
    pattern = state_pattern(index);
    predecessor_index = state_index({slot_bits(index, slot), pattern[3:2]});
  endfunction

  // target level of each sample of a transition, window bit 5 oldest
  function automatic int level_index(input int index, input int slot, input int lane);
    logic [5:0] window;
    window = {slot_bits(index, slot), state_pattern(index)};
    if (lane == 0) begin
      level_index = int'(window[5]) + 2 * int'(window[4]) + 2 * int'(window[3]) + 2 * int'(window[2]) + int'(window[1]);
    end else begin
      level_index = int'(window[4]) + 2 * int'(window[3]) + 2 * int'(window[2]) + 2 * int'(window[1]) + int'(window[0]);
    end
  endfunction

  // predecessor bits that a decision word holds for a state
  function automatic logic [1:0] pick_decision(input logic [DECISION_WIDTH-1:0] word, input logic [3:0] pattern);
    pick_decision = 2'b00;
    for (int index = 0; index < STATES; index++) begin
      if (state_pattern(index) == pattern) begin
        pick_decision = word[2*index +: 2];
      end
    end
  endfunction

endpackage
