// Host controller

module rdc_host (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_clk,
    input  logic        test_mode,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        spi_rst_n_pad,
    output logic        spi_miso,
    input  logic        read_gate,
    output logic        read_active,
    output logic        drain_active,
    output logic        capture_enable,
    output logic        datapath_reset_n,
    output logic        capture_reset_n,
    output logic        adapt_enable,
    output logic        agc_enable,
    output logic        baseline_enable,
    output logic        timing_loop_enable,
    output logic [4:0]  unit_clock_enable,
    output logic        preset_valid,
    output logic [4:0]  preset_index,
    output logic [31:0] preset_data,
    input  logic        detector_drained,
    input  logic        fifo_overflow,
    input  logic [7:0]  gain_code,
    input  logic [7:0]  baseline_offset,
    input  logic [15:0] frequency_word,
    input  logic [3:0]  hangup_moves,
    output logic [3:0]  tap_select,
    input  logic [7:0]  tap_value,
    output logic        bist_select,
    output logic        bist_write,
    output logic        bist_read,
    output logic [7:0]  bist_address,
    output logic        bist_pattern,
    input  logic [3:0]  survivor_mismatch,
    input  logic [1:0]  delay_mismatch,
    output logic        status_bit
);

    // SPI held words
    logic        write_toggle;
    logic [6:0]  write_address;
    logic [15:0] write_data;
    logic        read_toggle;
    logic [6:0]  read_address;
    logic [15:0] read_word;

    // Register outputs
    logic        capture_soft_reset;
    logic        datapath_soft_reset;
    logic [3:0]  status_select;
    logic [11:0] status;
    logic [3:0]  zone;
    logic        load_request;
    logic        bist_request;
    logic        presets_valid;
    logic        work_write;
    logic [4:0]  work_index;
    logic [31:0] work_data;

    // Sequencer outputs
    logic        load_busy;
    logic        bist_busy;
    logic        load_start;
    logic        bist_start;
    logic        load_refused;
    logic        bist_refused;
    logic        read_deferred;

    // Preset memory ports
    logic        register_enable;
    logic        register_write;
    logic        register_select;
    logic [7:0]  register_address;
    logic [31:0] register_write_data;
    logic        memory_enable0;
    logic        memory_enable1;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [31:0] memory_write_data;
    logic [31:0] memory_read_data0;
    logic [31:0] memory_read_data1;
    logic        load_done;
    logic [1:0]  preset_mismatch;

    // Memory test results
    logic        bist_finish;
    logic        bist_done;
    logic        bist_fail;
    logic [7:0]  bist_result;

    rdc_spi_target u_spi (
        .spi_sclk      (spi_sclk),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_rst_n_pad (spi_rst_n_pad),
        .test_mode     (test_mode),
        .spi_miso      (spi_miso),
        .read_word     (read_word),
        .write_toggle  (write_toggle),
        .write_address (write_address),
        .write_data    (write_data),
        .read_toggle   (read_toggle),
        .read_address  (read_address)
    );

    rdc_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .write_toggle        (write_toggle),
        .write_address       (write_address),
        .write_data          (write_data),
        .read_toggle         (read_toggle),
        .read_address        (read_address),
        .read_word           (read_word),
        .capture_soft_reset  (capture_soft_reset),
        .datapath_soft_reset (datapath_soft_reset),
        .adapt_enable        (adapt_enable),
        .agc_enable          (agc_enable),
        .baseline_enable     (baseline_enable),
        .timing_loop_enable  (timing_loop_enable),
        .status_select       (status_select),
        .status              (status),
        .zone                (zone),
        .load_request        (load_request),
        .bist_request        (bist_request),
        .presets_valid       (presets_valid),
        .read_active         (read_active),
        .drain_active        (drain_active),
        .load_busy           (load_busy),
        .bist_busy           (bist_busy),
        .bist_started        (bist_start),
        .load_refused_event  (load_refused),
        .bist_refused_event  (bist_refused),
        .read_deferred_event (read_deferred),
        .fifo_overflow_event (fifo_overflow),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .bist_result         (bist_result),
        .gain_code           (gain_code),
        .baseline_offset     (baseline_offset),
        .frequency_word      (frequency_word),
        .hangup_moves        (hangup_moves),
        .tap_select          (tap_select),
        .tap_value           (tap_value),
        .memory_enable       (register_enable),
        .memory_write        (register_write),
        .memory_select       (register_select),
        .memory_address      (register_address),
        .memory_write_data   (register_write_data),
        .memory_read_data0   (memory_read_data0),
        .memory_read_data1   (memory_read_data1),
        .work_write          (work_write),
        .work_index          (work_index),
        .work_data           (work_data)
    );

    assign capture_reset_n  = ~capture_soft_reset;
    assign datapath_reset_n = ~datapath_soft_reset;

    rdc_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .read_gate           (read_gate),
        .load_request        (load_request),
        .bist_request        (bist_request),
        .presets_valid       (presets_valid),
        .capture_soft_reset  (capture_soft_reset),
        .datapath_soft_reset (datapath_soft_reset),
        .work_write          (work_write),
        .detector_drained    (detector_drained),
        .load_done           (load_done),
        .bist_finish         (bist_finish),
        .read_active         (read_active),
        .drain_active        (drain_active),
        .load_busy           (load_busy),
        .bist_busy           (bist_busy),
        .capture_enable      (capture_enable),
        .load_start          (load_start),
        .bist_start          (bist_start),
        .unit_clock_enable   (unit_clock_enable),
        .load_refused        (load_refused),
        .bist_refused        (bist_refused),
        .read_deferred       (read_deferred)
    );

    rdc_zone_loader u_loader (
        .clk                 (clk),
        .rst_n               (rst_n),
        .load_start          (load_start),
        .zone                (zone),
        .load_done           (load_done),
        .register_enable     (register_enable),
        .register_write      (register_write),
        .register_select     (register_select),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .work_write          (work_write),
        .work_index          (work_index),
        .work_data           (work_data),
        .memory_enable0      (memory_enable0),
        .memory_enable1      (memory_enable1),
        .memory_write        (memory_write),
        .memory_address      (memory_address),
        .memory_write_data   (memory_write_data),
        .memory_read_data0   (memory_read_data0),
        .memory_read_data1   (memory_read_data1),
        .preset_valid        (preset_valid),
        .preset_index        (preset_index),
        .preset_data         (preset_data)
    );

    // Preset memories
    rdc_sram_1p256x32 u_preset0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (memory_enable0),
        .write         (memory_write),
        .address       (memory_address),
        .write_data    (memory_write_data),
        .read_data     (memory_read_data0),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (preset_mismatch[0])
    );

    rdc_sram_1p256x32 u_preset1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (memory_enable1),
        .write         (memory_write),
        .address       (memory_address),
        .write_data    (memory_write_data),
        .read_data     (memory_read_data1),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (preset_mismatch[1])
    );

    // Memory test engine on the gated test clock
    rdc_bist u_bist (
        .clk          (bist_clk),
        .rst_n        (rst_n),
        .bist_start   (bist_start),
        .mismatch     ({preset_mismatch, delay_mismatch, survivor_mismatch}),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_finish  (bist_finish),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .bist_result  (bist_result)
    );

    rdc_status_select u_status_select (
        .clk           (clk),
        .rst_n         (rst_n),
        .status_select (status_select),
        .status        (status),
        .status_bit    (status_bit)
    );

endmodule
