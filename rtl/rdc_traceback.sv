// Survivor traceback

module rdc_traceback
  import rdc_detector_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  request,
  input  logic [2:0]                            request_block,
  input  logic [3:0]                            request_state,
  input  logic                                  final_request,
  input  logic [9:0]                            final_step,
  input  logic [8:0]                            final_count,
  input  logic [3:0]                            final_state,
  output logic [3:0]                            read_enable,
  output logic [7:0]                            read_address,
  input  logic [3:0][DECISION_WIDTH-1:0]        read_data,
  output logic                                  write_upper,
  output logic                                  write_lower,
  output logic [8:0]                            write_pair,
  output logic [1:0]                            upper_bits,
  output logic [1:0]                            lower_bits,
  output logic                                  job_done,
  output logic [9:0]                            release_step,
  output logic                                  busy
);

  // One token for each step pair read: pair m holds step 2m+1 (upper, banks 1 and 3) and
  // step 2m (lower, banks 0 and 2), both at address m/2.
  typedef struct packed {
    logic       first;
    logic       last;
    logic       start_even;
    logic       final_job;
    logic       decode;
    logic       upper_present;
    logic       lower_present;
    logic [8:0] pair;
    logic [3:0] start_state;
  } token_t;

  logic        active;
  logic [8:0]  pair;
  logic [8:0]  remaining;
  logic [6:0]  skip;
  logic        first;
  logic        start_even;
  logic        final_job;
  logic [3:0]  start_state;
  logic        pending_valid;
  logic [2:0]  pending_block;
  logic [3:0]  pending_state;

  logic        upper_present;
  logic        lower_present;
  logic [8:0]  remaining_next;
  logic        last;
  logic        read_upper;
  logic        read_lower;
  logic        free;
  logic        take_pending;
  logic        take_request;
  logic        take_final;
  logic        regular_load;
  logic [2:0]  regular_block;
  logic [3:0]  regular_state;

  token_t      issue;
  token_t      token1;
  token_t      token2;
  token_t      token3;
  token_t      token4;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;

  // step accounting for the current pair
  assign upper_present = !(first && start_even);
  assign lower_present = !upper_present || remaining[8:1] != 8'd0;
  assign remaining_next = remaining - ((upper_present && lower_present) ? 9'd2 : 9'd1);
  assign last = remaining_next == 9'd0;
  assign read_upper = active && upper_present && lower_present;
  assign read_lower = active && lower_present && !last;

  // survivor reads
  assign read_enable = {read_upper && pair[0], read_lower && pair[0], read_upper && !pair[0], read_lower && !pair[0]};
  assign read_address = pair[8:1];

  // job selection, with a held block request ahead of new ones
  assign free = !active || last;
  assign take_pending = free && pending_valid;
  assign take_request = free && !pending_valid && request;
  assign take_final = free && !pending_valid && !request && final_request;
  assign regular_load = take_pending || take_request;
  assign regular_block = pending_valid ? pending_block : request_block;
  assign regular_state = pending_valid ? pending_state : request_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
    end else if (take_pending) begin
      pending_valid <= request;
    end else if (request && !take_request) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !take_request) begin
      pending_block <= request_block;
      pending_state <= request_state;
    end
  end

  // A block job starts at the block's last step (odd), traces 128 convergence steps and then
  // decodes 128. The end-of-read job decodes every step from its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      first <= 1'b0;
    end else if (regular_load || take_final) begin
      active <= 1'b1;
      first <= 1'b1;
    end else if (active) begin
      active <= !last;
      first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (regular_load) begin
      pair <= {regular_block, 6'h3f};
      remaining <= 9'd256;
      skip <= 7'd64;
      start_even <= 1'b0;
      final_job <= 1'b0;
      start_state <= regular_state;
    end else if (take_final) begin
      pair <= final_step[9:1];
      remaining <= final_count;
      skip <= 7'd0;
      start_even <= !final_step[0];
      final_job <= 1'b1;
      start_state <= final_state;
    end else if (active) begin
      pair <= pair - 9'd1;
      remaining <= remaining_next;
      if (skip != 7'd0) begin
        skip <= skip - 7'd1;
      end
    end
  end

  // token pipeline beside the wrapper registers and the macro
  always_comb begin
    issue.first = first;
    issue.last = last;
    issue.start_even = start_even;
    issue.final_job = final_job;
    issue.decode = skip == 7'd0;
    issue.upper_present = upper_present;
    issue.lower_present = lower_present;
    issue.pair = pair;
    issue.start_state = start_state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else if (clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= active;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    token1 <= issue;
    token2 <= token1;
    token3 <= token2;
    token4 <= token3;
  end

  // read data register
  logic [DECISION_WIDTH-1:0] word_upper;
  logic [DECISION_WIDTH-1:0] word_lower;

  always_ff @(posedge clk) begin
    word_upper <= token3.pair[0] ? read_data[3] : read_data[1];
    word_lower <= token3.pair[0] ? read_data[2] : read_data[0];
  end

  // two steps back each cycle
  logic [3:0] state;
  logic [3:0] upper_state;
  logic [3:0] lower_state;
  logic [3:0] state_next;

  assign upper_state = token4.first ? token4.start_state : state;
  assign lower_state = (token4.first && token4.start_even) ? token4.start_state
                                                           : {pick_decision(word_upper, upper_state), upper_state[3:2]};
  assign state_next = {pick_decision(word_lower, lower_state), lower_state[3:2]};

  // tokens of one job are back to back, so the state needs no load enable
  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // decoded bits to the reorder buffer, earlier bit in bit 0
  assign write_upper = valid4 && token4.upper_present && token4.decode;
  assign write_lower = valid4 && token4.lower_present && token4.decode;
  assign write_pair = token4.pair;
  assign upper_bits = {upper_state[2], upper_state[3]};
  assign lower_bits = {lower_state[2], lower_state[3]};

  // first step that stays undecoded once the job ends
  logic [9:0] start_step;
  logic [9:0] first_release;
  logic [9:0] release_hold;

  assign start_step = {token4.pair, !token4.start_even};
  assign first_release = token4.final_job ? start_step + 10'd1 : start_step - 10'd127;

  always_ff @(posedge clk) begin
    if (valid4 && token4.first) begin
      release_hold <= first_release;
    end
    if (valid4 && token4.last) begin
      release_step <= token4.first ? first_release : release_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else if (clear) begin
      job_done <= 1'b0;
    end else begin
      job_done <= valid4 && token4.last;
    end
  end

  assign busy = active || pending_valid || valid1 || valid2 || valid3 || valid4 || job_done;

  // a block request must never find the held one still waiting
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(request && pending_valid && !take_pending));

endmodule
