// Detector read and drain control

module rdc_detector_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst_n,
  input  logic        read_active,
  input  logic        drain_active,
  input  logic        upstream_busy,
  input  logic        pair_valid,
  input  logic [9:0]  step_count,
  input  logic [3:0]  best_state,
  input  logic        traceback_busy,
  input  logic [9:0]  ready_step,
  input  logic        send_idle,
  input  logic        final_valid,
  input  logic        packer_empty,
  output logic        clear,
  output logic        final_request,
  output logic [9:0]  final_step,
  output logic [8:0]  final_count,
  output logic [3:0]  final_state,
  output logic        flush,
  output logic        detector_drained
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    FINAL,
    FLUSH
  } control_state_t;

  control_state_t state;
  control_state_t state_next;
  logic [5:0]     quiet_count;
  logic           quiet;
  logic           settled;
  logic [9:0]     pending_steps;

  // quiet once nothing has come from upstream for 32 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!soft_rst_n || upstream_busy || pair_valid) begin
      quiet_count <= '0;
    end else if (!quiet_count[5]) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  assign quiet = quiet_count[5];
  assign settled = !traceback_busy && send_idle && !final_valid;
  assign pending_steps = step_count - ready_step;

  always_comb begin
    state_next = state;
    final_request = 1'b0;
    case (state)
      IDLE: begin
        if (read_active) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (drain_active) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet && settled) begin
          final_request = pending_steps != 10'd0;
          state_next = (pending_steps != 10'd0) ? FINAL : FLUSH;
        end
      end
      FINAL: begin
        if (settled && ready_step == step_count) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (packer_empty) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      detector_drained <= 1'b1;
    end else if (!soft_rst_n) begin
      state <= IDLE;
      detector_drained <= 1'b1;
    end else begin
      state <= state_next;
      detector_drained <= state_next == IDLE;
    end
  end

  // last traceback from the best state over every step still held
  assign final_step = step_count - 10'd1;
  assign final_count = pending_steps[8:0];
  assign final_state = best_state;
  assign flush = state == FLUSH;
  assign clear = !soft_rst_n || state == IDLE;

endmodule
