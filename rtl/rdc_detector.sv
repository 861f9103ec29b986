// Viterbi detector

module rdc_detector
  import rdc_detector_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        soft_rst_n,
  input  logic        read_active,
  input  logic        drain_active,
  input  logic        upstream_busy,
  input  logic        preset_valid,
  input  logic [4:0]  preset_index,
  input  logic [31:0] preset_data,
  input  logic        pair_valid,
  input  logic [7:0]  pair_sample0,
  input  logic [7:0]  pair_sample1,
  output logic        final_valid,
  output logic [1:0]  final_bits,
  output logic [8:0]  final_step,
  input  logic [7:0]  gain_code,
  input  logic        status_bit,
  output logic        dec_clk,
  output logic [7:0]  dec_data,
  output logic        dec_valid,
  output logic [7:0]  vga_gain,
  output logic        status,
  output logic        detector_drained,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  output logic [3:0]  survivor_mismatch
);

  logic                                                   clear;
  logic                                                   metric_valid;
  logic [STATES-1:0][SLOTS-1:0][BRANCH_METRIC_WIDTH-1:0]  branch_metric;
  logic [STATES-1:0][SLOTS-1:0][DELTA_WIDTH-1:0]          metric_delta;
  logic                                                   decision_valid;
  logic [DECISION_WIDTH-1:0]                              decision;
  logic [9:0]                                             decision_step;
  logic                                                   block_end;
  logic [9:0]                                             step_count;
  logic [STATES-1:0][PATH_METRIC_WIDTH-1:0]               path_metric;
  logic [3:0]                                             best_state;
  logic                                                   request;
  logic [2:0]                                             request_block;
  logic                                                   final_request;
  logic [9:0]                                             final_start;
  logic [8:0]                                             final_count;
  logic [3:0]                                             final_state;
  logic [3:0]                                             write_enable;
  logic [7:0]                                             write_address;
  logic [31:0]                                            write_data;
  logic [3:0]                                             read_enable;
  logic [7:0]                                             read_address;
  logic [3:0][31:0]                                       read_data;
  logic [3:0][DECISION_WIDTH-1:0]                         survivor_data;
  logic                                                   write_upper;
  logic                                                   write_lower;
  logic [8:0]                                             write_pair;
  logic [1:0]                                             upper_bits;
  logic [1:0]                                             lower_bits;
  logic                                                   job_done;
  logic [9:0]                                             release_step;
  logic                                                   traceback_busy;
  logic [9:0]                                             ready_step;
  logic                                                   send_idle;
  logic                                                   flush;
  logic                                                   packer_empty;
  logic                                                   byte_ready;
  logic [7:0]                                             byte_data;
  logic                                                   byte_taken;

  rdc_detector_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_rst_n       (soft_rst_n),
    .read_active      (read_active),
    .drain_active     (drain_active),
    .upstream_busy    (upstream_busy),
    .pair_valid       (pair_valid),
    .step_count       (step_count),
    .best_state       (best_state),
    .traceback_busy   (traceback_busy),
    .ready_step       (ready_step),
    .send_idle        (send_idle),
    .final_valid      (final_valid),
    .packer_empty     (packer_empty),
    .clear            (clear),
    .final_request    (final_request),
    .final_step       (final_start),
    .final_count      (final_count),
    .final_state      (final_state),
    .flush            (flush),
    .detector_drained (detector_drained)
  );

  rdc_branch_metrics u_branch_metrics (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .preset_valid  (preset_valid),
    .preset_index  (preset_index),
    .preset_data   (preset_data),
    .pair_valid    (pair_valid),
    .pair_sample0  (pair_sample0),
    .pair_sample1  (pair_sample1),
    .metric_valid  (metric_valid),
    .branch_metric (branch_metric),
    .metric_delta  (metric_delta)
  );

  rdc_acs u_acs (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .metric_valid   (metric_valid),
    .branch_metric  (branch_metric),
    .metric_delta   (metric_delta),
    .decision_valid (decision_valid),
    .decision       (decision),
    .decision_step  (decision_step),
    .block_end      (block_end),
    .step_count     (step_count),
    .path_metric    (path_metric)
  );

  rdc_best_state u_best_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .path_metric   (path_metric),
    .block_end     (block_end),
    .block_number  (decision_step[9:7]),
    .best_state    (best_state),
    .request       (request),
    .request_block (request_block)
  );

  rdc_survivor_write u_survivor_write (
    .decision_valid (decision_valid),
    .decision       (decision),
    .decision_step  (decision_step),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // survivor banks S0 to S3
  rdc_sram_2p256x32 u_survivor0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (survivor_mismatch[0])
  );

  rdc_sram_2p256x32 u_survivor1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (survivor_mismatch[1])
  );

  rdc_sram_2p256x32 u_survivor2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (survivor_mismatch[2])
  );

  rdc_sram_2p256x32 u_survivor3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_mismatch (survivor_mismatch[3])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_survivor_data
    assign survivor_data[bank] = read_data[bank][DECISION_WIDTH-1:0];
  end

  rdc_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .request       (request),
    .request_block (request_block),
    .request_state (best_state),
    .final_request (final_request),
    .final_step    (final_start),
    .final_count   (final_count),
    .final_state   (final_state),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (survivor_data),
    .write_upper   (write_upper),
    .write_lower   (write_lower),
    .write_pair    (write_pair),
    .upper_bits    (upper_bits),
    .lower_bits    (lower_bits),
    .job_done      (job_done),
    .release_step  (release_step),
    .busy          (traceback_busy)
  );

  rdc_reorder u_reorder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .write_upper  (write_upper),
    .write_lower  (write_lower),
    .write_pair   (write_pair),
    .upper_bits   (upper_bits),
    .lower_bits   (lower_bits),
    .job_done     (job_done),
    .release_step (release_step),
    .final_valid  (final_valid),
    .final_bits   (final_bits),
    .final_step   (final_step),
    .ready_step   (ready_step),
    .send_idle    (send_idle)
  );

  rdc_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .final_valid (final_valid),
    .final_bits  (final_bits),
    .flush       (flush),
    .byte_taken  (byte_taken),
    .byte_ready  (byte_ready),
    .byte_data   (byte_data),
    .empty       (packer_empty)
  );

  rdc_forward u_forward (
    .clk_free   (clk_free),
    .rst_n      (rst_n),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_taken (byte_taken),
    .gain_code  (gain_code),
    .status_bit (status_bit),
    .dec_clk    (dec_clk),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .vga_gain   (vga_gain),
    .status     (status)
  );

endmodule
