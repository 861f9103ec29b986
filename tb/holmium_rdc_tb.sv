// Holmium-RDC top-level testbench

`timescale 1ns / 1ps

module holmium_rdc_tb;

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] COMMAND = 7'h03;
  localparam logic [6:0] ZONE = 7'h04;
  localparam logic [6:0] PRESET_ADDR = 7'h05;
  localparam logic [6:0] PRESET_DATA_LO = 7'h06;
  localparam logic [6:0] PRESET_DATA_HI = 7'h07;
  localparam logic [6:0] BIST_RESULT = 7'h08;
  localparam logic [6:0] GAIN = 7'h09;
  localparam logic [6:0] BASELINE = 7'h0A;
  localparam logic [6:0] FREQUENCY = 7'h0B;
  localparam logic [6:0] HANGUP = 7'h0C;
  localparam logic [6:0] TAP0 = 7'h10;
  localparam logic [6:0] WORK0 = 7'h20;

  // STATUS bits
  // Soft reset placement and the acquisition allowed after it, in bits
  localparam int RESET_DATA_BITS = 500;
  localparam int ACQUIRE_BITS = 512;

  localparam int READ_ACTIVE = 0;
  localparam int DRAIN_ACTIVE = 1;
  localparam int LOAD_BUSY = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAIL = 5;
  localparam int PRESETS_VALID = 6;
  localparam int LOAD_REFUSED = 7;
  localparam int BIST_REFUSED = 8;
  localparam int FIFO_OVERFLOW = 9;
  localparam int READ_DEFERRED = 10;
  localparam int ACCESS_REFUSED = 11;

  // CONTROL fields
  localparam logic [15:0] CONTROL_DEFAULT = 16'h003C;
  localparam logic [15:0] CAPTURE_RESET = 16'h0001;
  localparam logic [15:0] DATAPATH_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_MASK = 16'h0F3F;

  localparam string CASES = "tests/cases/";
  localparam real ADC_PERIOD = 10.0;
  localparam real RESET_LOW = 100.0;

  // Pads
  logic clk;
  logic rst_n;
  logic read_gate;
  logic [7:0] vga_gain;
  logic adc_clk;
  logic [15:0] adc_data;
  logic dec_clk;
  logic [7:0] dec_data;
  logic dec_valid;
  logic [3:0] scan_out;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic status;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;

  logic gain_valid;

  holmium_rdc dut (
      .clk(clk),
      .rst_n(rst_n),
      .read_gate(read_gate),
      .vga_gain(vga_gain),
      .adc_clk(adc_clk),
      .adc_data(adc_data),
      .dec_clk(dec_clk),
      .dec_data(dec_data),
      .dec_valid(dec_valid),
      .scan_out(scan_out),
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(spi_miso),
      .status(status),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in)
  );

  rdc_tb_spi u_spi (
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(spi_miso)
  );

  rdc_tb_adc u_adc (
      .adc_clk(adc_clk),
      .vga_gain(vga_gain),
      .gain_valid(gain_valid),
      .adc_data(adc_data)
  );

  rdc_tb_monitor u_monitor (
      .clk(clk),
      .dec_clk(dec_clk),
      .dec_data(dec_data),
      .dec_valid(dec_valid),
      .vga_gain(vga_gain),
      .status(status)
  );

  // Run settings
  string test_name;
  int seed;
  real period;
  real adc_phase;
  int failures;
  longint clk_cycles;
  real read_delay;

  // Preset image and the current case
  logic [31:0] image [0:511];
  logic [31:0] image_info [0:7];
  logic [31:0] info [0:15];
  logic [31:0] sent_words [0:4095];
  logic [31:0] case_record [0:31];
  int taps;
  int sent_count;
  int preamble;
  int postamble;
  int segments;
  int segment_bits;
  int segment_samples;
  int fall_bytes;
  realtime read_start_time;
  realtime read_end_time;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    adc_clk = 1'b0;
    #(adc_phase);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  always @(posedge clk) clk_cycles++;

  // Chip select at the pads
  // In function mode spi_sclk rises only while spi_cs_n is low and at least
  // 22 ns after it fell, and spi_cs_n changes only while spi_sclk is low and
  // at least 20 ns after a rising edge. So no edge reaches the frame logic
  // while chip select clears it, nor near the release. Test mode is not
  // judged, because clk then clocks the frame logic.
  localparam real SELECT_SETUP = 22.0;
  localparam real SELECT_HOLD = 20.0;

  int select_frames;
  int select_edges;
  realtime select_fall_time;
  realtime sclk_rise_time;

  initial begin
    select_frames = 0;
    select_edges = 0;
    select_fall_time = -1.0e9;
    sclk_rise_time = -1.0e9;
  end

  always @(posedge spi_sclk) begin
    if (test_mode === 1'b0) begin
      select_edges++;
      sclk_rise_time = $realtime;
      if (spi_cs_n !== 1'b0) fail("spi_sclk rises while spi_cs_n is high");
      else if ($realtime - select_fall_time < SELECT_SETUP)
        fail($sformatf("spi_sclk rises %0.1f ns after spi_cs_n fell", $realtime - select_fall_time));
    end
  end

  always @(spi_cs_n) begin
    if (test_mode === 1'b0 && $time > 0) begin
      if (spi_sclk !== 1'b0) fail("spi_cs_n changes while spi_sclk is high");
      if ($realtime - sclk_rise_time < SELECT_HOLD)
        fail($sformatf("spi_cs_n changes %0.1f ns after a rising spi_sclk edge", $realtime - sclk_rise_time));
      if (spi_cs_n === 1'b0) begin
        select_frames++;
        select_fall_time = $realtime;
      end
    end
  end

  // Reporting
  task automatic fail(input string message);
    failures++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic finish_run();
    failures += u_monitor.errors;
    note($sformatf("%0d frames and %0d spi_sclk edges checked against chip select", select_frames, select_edges));
    if (select_edges == 0) fail("no spi_sclk edge was checked against chip select");
    $display("FIGURE cycles %0d", clk_cycles);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%0t %s: %s", $time, test_name, message);
  endtask

  // SPI access
  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    u_spi.write(address, value);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    u_spi.read(address, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask, input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x (mask 0x%04x)", what, address,
                     value, expected, mask));
  endtask

  task automatic expect_status(input int position, input logic expected, input string what);
    logic [15:0] value;
    read_register(STATUS, value);
    if (value[position] !== expected)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS 0x%04x)", what, position, value[position], value));
  endtask

  task automatic clear_status();
    write_register(STATUS, 16'h0FFF);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll until no read, drain, load or BIST runs
  task automatic wait_idle(input int limit_us, input string what);
    logic [15:0] value;
    realtime start;
    start = $realtime;
    forever begin
      read_register(STATUS, value);
      if ((value & 16'h000F) == 16'h0000) break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: still busy after %0d us (STATUS 0x%04x)", what, limit_us, value));
        break;
      end
    end
  endtask

  // Pad reset at a given phase, with the monitor held off until the divider
  // runs again
  task automatic pad_reset(input real low_time);
    u_monitor.armed = 1'b0;
    gain_valid = 1'b0;
    rst_n = 1'b0;
    #(low_time / 2.0);
    if (dec_valid !== 1'b0) fail("dec_valid is not 0 during the pad reset");
    #(low_time / 2.0);
    rst_n = 1'b1;
    fork
      begin
        wait_cycles(6);
        u_monitor.armed = 1'b1;
        gain_valid = 1'b1;
      end
    join_none
  endtask

  // Case files
  function automatic logic sent_bit(input int index);
    return sent_words[index>>5][index&31];
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {CASES, name};
    $readmemh({base, ".info.hex"}, info);
    $readmemh({base, ".bits.hex"}, sent_words);
    $readmemh({base, ".record.hex"}, case_record);
    sent_count = int'(info[1]);
    preamble = int'(info[2]);
    postamble = int'(info[5]);
    segments = int'(info[6]);
    segment_bits = int'(info[7]);
    segment_samples = int'(info[8]);
    u_adc.load(base, int'(info[0]), real'($signed(info[4])));
  endtask

  // Zone record of the image with the step of the current case
  function automatic logic [31:0] record_word(input int zone, input int word);
    if (word == 20) return info[9];
    return image[zone*32+word];
  endfunction

  // Write the working registers directly, restaging the upper half only
  // when it changes
  task automatic configure_working(input int zone);
    logic [15:0] staged;
    staged = 16'hFFFF;
    for (int word = 0; word < 32; word++) begin
      logic [31:0] value;
      value = record_word(zone, word);
      if (value[31:16] !== staged) begin
        write_register(PRESET_DATA_HI, value[31:16]);
        staged = value[31:16];
      end
      write_register(WORK0 + 7'(word), value[15:0]);
    end
  endtask

  // Write the case's own record into the working registers
  task automatic configure_case();
    logic [15:0] staged;
    staged = 16'hFFFF;
    for (int word = 0; word < 32; word++) begin
      if (case_record[word][31:16] !== staged) begin
        write_register(PRESET_DATA_HI, case_record[word][31:16]);
        staged = case_record[word][31:16];
      end
      write_register(WORK0 + 7'(word), case_record[word][15:0]);
    end
  endtask

  // Write the whole preset image from address 0 upward
  task automatic write_image();
    logic [15:0] staged;
    staged = 16'hFFFF;
    note("writing the preset image");
    write_register(PRESET_ADDR, 16'h0000);
    for (int address = 0; address < 512; address++) begin
      if (image[address][31:16] !== staged) begin
        write_register(PRESET_DATA_HI, image[address][31:16]);
        staged = image[address][31:16];
      end
      if (address == 511) expect_status(PRESETS_VALID, 1'b0, "before the last preset word");
      write_register(PRESET_DATA_LO, image[address][15:0]);
    end
    expect_status(PRESETS_VALID, 1'b1, "after a complete preset image");
  endtask

  task automatic load_zone(input int zone);
    logic [15:0] value;
    write_register(ZONE, 16'(zone));
    write_register(COMMAND, 16'h0001);
    wait_idle(20, "zone load");
    read_register(STATUS, value);
    if (value[LOAD_REFUSED]) fail($sformatf("zone load %0d refused (STATUS 0x%04x)", zone, value));
  endtask

  // Current taps against a zone record
  task automatic expect_taps(input int zone, input string what);
    for (int index = 0; index < 11; index++) begin
      logic [15:0] expected;
      expected = index < taps ? 16'($signed(image[zone*32+index][7:0])) : 16'h0000;
      expect_register(TAP0 + 7'(index), expected, 16'hFFFF, $sformatf("%s, tap %0d", what, index));
    end
  endtask

  // Read one sector: raise read_gate, stream the case, drop read_gate
  // fall_delay after the last word, and wait for the drain to end. With
  // start_on_status the stream starts when the status pin (set to
  // read_active) shows the read, for reads that are deferred.
  task automatic read_sector(input string name, input real fall_delay, input bit start_on_status = 1'b0);
    load_case(name);
    u_monitor.clear();

    // Shift the read gate and the stream together against clk and adc_clk
    if (read_delay > 0.0) #(read_delay);
    read_gate = 1'b1;
    if (start_on_status) begin
      fork
        begin
          wait (u_monitor.status_now == 1'b1);
        end
        begin
          #(200000.0);
          fail("deferred read never started");
        end
      join_any
      disable fork;
    end
    u_adc.start();
    read_start_time = $realtime;
    wait (u_adc.done);
    @(posedge adc_clk);
    #(fall_delay);
    read_gate = 1'b0;
    read_end_time = $realtime;
    fall_bytes = u_monitor.byte_count;
    wait_idle(100, {name, " drain"});
    u_adc.stop();
  endtask

  // Alignment of a 64-bit window of decoded bits within sent bits lo..hi
  function automatic int align(input int first, input int lo, input int hi, output int position);
    logic [63:0] window;
    logic [63:0] shift;
    int hit_count;
    hit_count = 0;
    position = -1;
    if (first + 64 > u_monitor.bit_count || lo + 64 > hi) return 0;
    for (int index = 0; index < 64; index++) window[63-index] = u_monitor.decoded[first+index];
    for (int index = 0; index < 64; index++) shift[63-index] = sent_bit(lo + index);
    for (int start = lo; start + 64 <= hi; start++) begin
      if (shift == window) begin
        hit_count++;
        if (position < 0) position = start;
      end
      if (start + 64 < hi) shift = {shift[62:0], sent_bit(start + 64)};
    end
    return hit_count;
  endfunction

  // Every decoded bit from first_decoded on must equal the sent bits, up to
  // the end of the data. Where resyncs > 0, a mismatch is allowed once per
  // reset, and the check picks up again in the data of the next segment.
  task automatic check_bits(input int first_decoded, input int resyncs, input string what);
    int decoded_index;
    int sent_index;
    int last;
    int segment;
    int lo;
    int matched;
    decoded_index = first_decoded;
    segment = 0;
    lo = 0;
    last = sent_count - (postamble > 64 ? postamble : 64);
    matched = 0;
    forever begin
      int position;
      int hits;
      hits = align(decoded_index, lo, segment > 0 ? lo + segment_bits - preamble : sent_count, position);
      if (hits != 1) begin
        fail($sformatf("%s: decoded bits from %0d match the sent bits at %0d places (%0d decoded)", what,
                       decoded_index, hits, u_monitor.bit_count));
        return;
      end
      // A datapath soft reset drops the decisions in flight, so the stream may
      // pick up only after the reset, which falls RESET_DATA_BITS into the data
      if (segment > 0 && position > lo + RESET_DATA_BITS + ACQUIRE_BITS) begin
        fail($sformatf("%s: segment %0d acquired only at sent bit %0d", what, segment, position));
        return;
      end
      sent_index = position;
      while (decoded_index < u_monitor.bit_count && sent_index < last
             && u_monitor.decoded[decoded_index] == sent_bit(sent_index)) begin
        decoded_index++;
        sent_index++;
        matched++;
      end
      if (sent_index >= last) begin
        note($sformatf("%s: %0d bits match, to sent bit %0d", what, matched, last));
        return;
      end
      if (decoded_index >= u_monitor.bit_count) begin
        fail($sformatf("%s: sector tail missing, decoding stops at sent bit %0d of %0d", what, sent_index,
                       last));
        return;
      end
      if (segment + 1 > resyncs) begin
        fail($sformatf("%s: decoded bit %0d differs from sent bit %0d", what, decoded_index, sent_index));
        return;
      end

      // Find the data of the next segment
      segment++;
      lo = segment * segment_bits + preamble;
      note($sformatf("%s: stream breaks at sent bit %0d, looking for segment %0d", what, sent_index, segment));
      begin
        int found;
        found = 0;
        for (int candidate = decoded_index; candidate + 64 <= u_monitor.bit_count; candidate += 8) begin
          int where;
          if (align(candidate, lo, lo + segment_bits - preamble, where) == 1) begin
            decoded_index = candidate;
            found = 1;
            break;
          end
        end
        if (!found) begin
          fail($sformatf("%s: no decoded bits match segment %0d", what, segment));
          return;
        end
      end
    end
  endtask

  // Throughput over whole traceback blocks of 32 bytes, away from the start
  // and the drain
  task automatic report_throughput(input string figure);
    int first;
    int bytes;
    longint cycles;
    real rate;
    first = 64;
    bytes = ((fall_bytes - 1 - first) / 32) * 32;
    if (bytes < 64) begin
      fail($sformatf("only %0d bytes before read_gate fell", fall_bytes));
      return;
    end
    cycles = u_monitor.byte_cycle[first+bytes] - u_monitor.byte_cycle[first];
    rate = 8.0 * bytes / real'(cycles);
    $display("FIGURE %s %0.4f", figure, rate);
    note($sformatf("%0d bits in %0d cycles", 8 * bytes, cycles));
  endtask

  // Tests
  task automatic test_workload();
    load_case("workload");
    configure_working(15);
    note("sustained read at 190 Mb/s with every loop on");
    read_sector("workload", 3.0);
    $display("FIGURE read_start_ns %0.0f", read_start_time);
    $display("FIGURE read_end_ns %0.0f", read_end_time);
    report_throughput("bits_per_cycle");
    check_bits(preamble + 64, 0, "workload");
    expect_status(FIFO_OVERFLOW, 1'b0, "workload");
  endtask

  // Windows of 8 words with 5 held, and acquisition lengths that end just
  // after and just at the third window's last word
  localparam int WINDOW_WORDS = 8;
  localparam int WINDOW_HOLD = 5;
  localparam int WINDOW_TARGET = 64;
  localparam int WINDOW_SHIFT = 4;
  localparam int WINDOW_INITIAL_GAIN = 40;

  task automatic test_acquire();
    logic [15:0] value;
    logic [7:0] acquire_gain;
    int expected_gain;
    load_case("acquire");
    configure_working(15);
    note($sformatf("acquisition from amplitude %0d/1000, offset %0d, phase %0d/1000 bit, %0d ppm; bits checked after %0d bits",
                   info[10], $signed(info[4]), info[11], $signed(info[12]), preamble + 64));
    read_sector("acquire", 6.0);
    check_bits(preamble + 64, 0, "acquire");

    // The AGC settles near the inverse of the amplitude, and the baseline
    // near the offset
    expected_gain = 128 + int'(64.0 * $ln(1000.0 / real'(info[10])) / $ln(2.0));
    read_register(GAIN, value);
    if (int'(value[7:0]) < expected_gain - 16 || int'(value[7:0]) > expected_gain + 16)
      fail($sformatf("gain code %0d after acquisition, expected about %0d", value[7:0], expected_gain));
    read_register(BASELINE, value);
    if ($signed(value[7:0]) < $signed(info[4]) - 5 || $signed(value[7:0]) > $signed(info[4]) + 5)
      fail($sformatf("baseline offset %0d after acquisition, expected about %0d", $signed(value[7:0]),
                     $signed(info[4])));

    // Zone 0 near step 2.0, where nearly every ADC word gives one bit sample
    // and one cycle in four has no word, so the timing loop waits longest
    load_case("lowrate");
    configure_working(0);
    note($sformatf("zone 0 (step 0x%06x) from amplitude %0d/1000, offset %0d, %0d ppm; bits checked from the end of the preamble",
                   info[9], info[10], $signed(info[4]), $signed(info[12])));
    read_sector("lowrate", 4.0);
    check_bits(preamble, 0, "zone 0 at the envelope corner");

    // The zone with the least margin in the model's envelope sweep
    load_case("weakzone");
    configure_working(8);
    note($sformatf("zone 8 from amplitude %0d/1000, offset %0d, phase %0d/1000 bit, %0d ppm",
                   info[10], $signed(info[4]), info[11], $signed(info[12])));
    read_sector("weakzone", 4.0);
    check_bits(preamble, 0, "zone 8 at the envelope corner");

    test_hangup();

    // The acquisition phase takes its own target and step: aim it at three
    // times the data's median and see the gain climb within its 256 words
    load_case("sector");
    configure_working(15);
    write_register(PRESET_DATA_HI, 16'h0100);
    write_register(WORK0 + 7'd25, 16'h0060);
    fork
      begin
        wait (read_gate === 1'b1);
        #(2000.0);
        acquire_gain = vga_gain;
      end
    join_none
    read_sector("sector", 1.0);
    note($sformatf("gain code %0d after 2 us of acquisition toward target 96, from %0d", acquire_gain,
                   record_word(15, 22)[23:16]));
    if (int'(acquire_gain) < int'(record_word(15, 22)[23:16]) + 30)
      fail($sformatf("gain code %0d after 2 us of acquisition toward target 96", acquire_gain));

    foreach (ACQUIRE_LENGTHS[index]) check_acquire_length(ACQUIRE_LENGTHS[index]);
    check_window_count(3 * (WINDOW_WORDS + WINDOW_HOLD), 3);
    check_window_count(3 * (WINDOW_WORDS + WINDOW_HOLD) - 1, 2);

    // Half-bit moves on held levels: every block of L2 decisions moves the
    // phase but the one after a move, blocks of L3 decisions never move it,
    // and no decision before the start counts, neither an L3 that would hold
    // back a move nor an L2 that would make one in a block of L4
    check_hangup_moves(3, 0, 13, 13, 0.0, 2);
    check_hangup_moves(3, 0, 14, 14, 0.0, 0);
    check_hangup_moves(1, HANGUP_LATE_START, 14, 13, HANGUP_SWITCH_NS, 1);
    check_hangup_moves(1, HANGUP_LATE_START, 13, 15, HANGUP_SWITCH_NS, 0);
  endtask

  localparam int HANGUP_LATE_START = 300;
  localparam real HANGUP_SWITCH_NS = 1200.0;

  // Count the hang-up detector's moves in a read of held levels
  // The level is held outside the VGA and the baseline loop and adaptation
  // are off, so every decision is the level that the record word holds (L2 in
  // word 13, L3 in word 14, L4 in word 15), and the timing error is 0. The level changes from
  // the first to the second after switch_ns, about 230 bit samples into the
  // read in zone 15, ahead of a start of 300.
  task automatic check_hangup_moves(input int blocks, input int start, input int first_word, input int second_word,
                                    input real switch_ns, input int expected);
    logic [31:0] hangup_word;
    logic [15:0] value;
    int first_level;
    int second_level;
    string what;
    hangup_word = {4'd12, 12'(start), 4'(blocks), 4'd6, 8'd16};
    first_level = int'($signed(record_word(15, first_word)[7:0]));
    second_level = int'($signed(record_word(15, second_word)[7:0]));
    what = $sformatf("held levels %0d then %0d, %0d blocks from bit sample %0d", first_level, second_level, blocks, start);

    configure_working(15);
    write_register(PRESET_DATA_HI, hangup_word[31:16]);
    write_register(WORK0 + 7'd27, hangup_word[15:0]);
    write_register(CONTROL, 16'h0028);
    if (switch_ns > 0.0)
      fork
        begin
          wait (read_gate === 1'b1);
          #(switch_ns);
          u_adc.hold(second_level);
        end
      join_none
    read_held(first_level, ACQUIRE_READ_NS, what);
    write_register(CONTROL, CONTROL_DEFAULT);
    read_register(HANGUP, value);
    note($sformatf("%0d half-bit moves with %s, expected %0d", value[3:0], what, expected));
    if (int'(value[3:0]) != expected)
      fail($sformatf("%0d half-bit moves with %s, expected %0d", value[3:0], what, expected));
  endtask

  // Count the windows of the acquisition through the gain code
  // The held level is 0, so each word adds 2 x 64 to the window's sum, and a
  // window of 8 words moves the gain by (1024 << 16) >> 4, exactly 64 codes.
  // The tracking target is 0, so tracking windows add nothing. The read
  // starts with a hold, so the third window ends on the last word of the
  // acquisition at a length of 3 x 13 words. A window or hold one word longer
  // or shorter moves that end across the end of the acquisition.
  task automatic check_window_count(input int length, input int windows);
    logic [31:0] gain_word;
    logic [31:0] acquire_word;
    logic [31:0] window_word;
    logic [15:0] value;
    int expected;
    gain_word = {8'h00, 8'(WINDOW_INITIAL_GAIN), 4'h0, 4'd15, 8'd0};
    acquire_word = {4'h0, 12'(length), 4'h0, 4'(WINDOW_SHIFT), 8'(WINDOW_TARGET)};
    window_word = {16'h0000, 8'(WINDOW_HOLD), 8'(WINDOW_WORDS)};
    expected = WINDOW_INITIAL_GAIN + windows * 2 * WINDOW_TARGET * WINDOW_WORDS / (1 << WINDOW_SHIFT);

    configure_working(15);
    write_register(PRESET_DATA_HI, gain_word[31:16]);
    write_register(WORK0 + 7'd22, gain_word[15:0]);
    write_register(PRESET_DATA_HI, acquire_word[31:16]);
    write_register(WORK0 + 7'd25, acquire_word[15:0]);
    write_register(PRESET_DATA_HI, window_word[31:16]);
    write_register(WORK0 + 7'd26, window_word[15:0]);
    read_held(0, ACQUIRE_READ_NS, $sformatf("windowed acquisition of %0d words", length));
    read_register(GAIN, value);
    note($sformatf("gain code %0d after a windowed acquisition of %0d words from %0d, expected %0d",
                   value[7:0], length, WINDOW_INITIAL_GAIN, expected));
    if (int'(value[7:0]) != expected)
      fail($sformatf("gain code %0d after a windowed acquisition of %0d words from %0d, expected %0d",
                     value[7:0], length, WINDOW_INITIAL_GAIN, expected));
  endtask

  // Read the envelope corner that release 1.0 read with a false half-bit lock
  // The ADC model applies each gain code after the round trip of its +round_trip plusarg.
  task automatic test_hangup();
    load_case("hangup");
    configure_working(13);
    note($sformatf("zone 13 from amplitude %0d/1000, offset %0d, phase %0d/1000 bit, %0d ppm, gain round trip %0d words",
                   info[10], $signed(info[4]), info[11], $signed(info[12]), u_adc.round_trip_words));
    read_sector("hangup", 4.0);
    check_bits(preamble + 64, 0, "zone 13 at the corner of the half-bit lock");
  endtask

  // Acquisition lengths in ADC words that an off-by-some word count would
  // change, none a multiple of 8
  localparam int ACQUIRE_LENGTHS [0:1] = '{21, 6};
  localparam int ACQUIRE_INITIAL_GAIN = 100;
  localparam real ACQUIRE_READ_NS = 3000.0;

  // Count the acquisition words through the gain code
  // Both targets are 127 and the held level is 0, so every sample asks for
  // more gain. Step shift 0 moves one code a sample, two a word, while the
  // tracking shift of 15 moves 4/65536 of a code a word, which cannot carry
  // into the code within the read. The gain code after the read is then
  // exactly the initial code plus twice the acquisition length. The window
  // word is cleared, so the AGC runs its sign loop on every word.
  task automatic check_acquire_length(input int length);
    logic [31:0] gain_word;
    logic [31:0] acquire_word;
    logic [15:0] value;
    int expected;
    int words;
    gain_word = {8'h00, 8'(ACQUIRE_INITIAL_GAIN), 4'h0, 4'd15, 8'd127};
    acquire_word = {4'h0, 12'(length), 4'h0, 4'd0, 8'd127};
    words = int'(ACQUIRE_READ_NS / ADC_PERIOD);
    expected = int'(gain_word[23:16]) + 2 * int'(acquire_word[27:16]);
    if (expected > 255 || words < length + 16 || 4 * words >= 65536)
      fail($sformatf("acquisition length %0d does not suit the exact gain check", length));

    configure_working(15);
    write_register(PRESET_DATA_HI, 16'h0000);
    write_register(WORK0 + 7'd26, 16'h0000);
    write_register(PRESET_DATA_HI, gain_word[31:16]);
    write_register(WORK0 + 7'd22, gain_word[15:0]);
    write_register(PRESET_DATA_HI, acquire_word[31:16]);
    write_register(WORK0 + 7'd25, acquire_word[15:0]);
    read_held(0, ACQUIRE_READ_NS, $sformatf("acquisition of %0d words", length));
    read_register(GAIN, value);
    note($sformatf("gain code %0d after an acquisition of %0d words from %0d, expected %0d", value[7:0], length,
                   gain_word[23:16], expected));
    if (int'(value[7:0]) != expected)
      fail($sformatf("gain code %0d after an acquisition of %0d words from %0d, expected %0d", value[7:0], length,
                     gain_word[23:16], expected));
  endtask

  task automatic test_idle();
    load_case("sector");
    configure_working(15);
    read_sector("sector", 1.0);
    check_bits(preamble + 64, 0, "read before idle");

    // Idle: read gate low, clocks running
    u_monitor.quiet = 1'b1;
    u_monitor.clear();
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    if (u_monitor.byte_count != 0) fail("bytes left the chip in idle");

    // Status changes in idle show at dec_clk
    write_register(CONTROL, CONTROL_DEFAULT | 16'h0800);
    wait_cycles(8);
    if (u_monitor.status_now !== 1'b0) fail("status select 8 does not give 0");
    write_register(CONTROL, CONTROL_DEFAULT | 16'h0100);
    wait_cycles(8);
    if (u_monitor.status_now !== 1'b0) fail("bist_done on status before any BIST");
    write_register(COMMAND, 16'h0002);
    fork
      begin
        wait (u_monitor.status_now == 1'b1);
        note("status shows bist_done at dec_clk");
      end
      begin
        #(400000.0);
        fail("status never showed bist_done");
      end
    join_any
    disable fork;
    expect_status(BIST_DONE, 1'b1, "BIST in idle");
    expect_status(BIST_FAIL, 1'b0, "BIST in idle");
    wait_cycles(200);
    u_monitor.quiet = 1'b0;
    write_register(CONTROL, CONTROL_DEFAULT);
  endtask

  // Steps whose low bits the interpolator sees only through carries
  // The interpolator takes bits 21:16 of each position n * step. Low bits of
  // 0x5570 and 0x5590 give the same bits there for the first 373 positions,
  // while 0x5550 borrows from bit 16 at every third position from the third
  // on. A read whose samples change within that span must therefore leave the
  // same frequency word at the first two steps, and some read a different one
  // at the third. Only the first step has bit 5 set.
  localparam int STEP_ZONES [0:2] = '{1, 2, 3};
  localparam logic [23:0] STEP_WORDS [0:2] = '{24'h5F5570, 24'h5F5590, 24'h5F5550};
  localparam int STEP_LEVELS [0:8] = '{-95, -71, -47, -23, 1, 25, 49, 73, 97};
  localparam int EDGE_WORDS [0:5] = '{40, 53, 67, 80, 91, 104};
  localparam int EDGE_LEVELS [0:2] = '{97, -47, 49};

  task automatic test_zone();
    logic [15:0] value;
    for (int index = 0; index < 3; index++) place_step_record(STEP_ZONES[index], STEP_WORDS[index]);
    write_image();

    // Each load changes the next read
    load_case("zone_a");
    load_zone(4);
    expect_taps(4, "zone 4");
    read_sector("zone_a", 2.0);
    check_bits(preamble + 64, 0, "zone 4 read");

    load_case("zone_b");
    load_zone(13);
    expect_taps(13, "zone 13");
    read_sector("zone_b", 4.0);
    check_bits(preamble + 64, 0, "zone 13 read");

    // Loads are refused during a read and during the drain
    load_case("sector");
    load_zone(15);
    clear_status();
    u_monitor.clear();
    read_gate = 1'b1;
    u_adc.start();
    wait_cycles(300);
    write_register(ZONE, 16'd4);
    write_register(COMMAND, 16'h0001);
    read_register(STATUS, value);
    if (!value[LOAD_REFUSED] || value[LOAD_BUSY]) fail($sformatf("zone load during a read: STATUS 0x%04x", value));
    write_register(STATUS, 16'h0001 << LOAD_REFUSED);
    expect_status(LOAD_REFUSED, 1'b0, "load_refused cleared");
    wait (u_adc.done);
    fork
      begin
        // Drop the read gate 60 ns before the command's last edge
        #(22.0 + 31.0 * 40.0 - 60.0 + 40.0);
        read_gate = 1'b0;
        fall_bytes = u_monitor.byte_count;
      end
      write_register(COMMAND, 16'h0001);
    join
    wait_idle(100, "drain after refused load");
    expect_status(LOAD_REFUSED, 1'b1, "zone load during the drain");
    u_adc.stop();
    check_bits(preamble + 64, 0, "zone 15 read with refused loads");

    // A read gate rising during a load waits for it
    clear_status();
    load_case("zone_a");
    write_register(ZONE, 16'd4);
    write_register(COMMAND, 16'h0001);
    wait_cycles(10);
    read_sector("zone_a", 2.0, 1'b1);
    expect_status(READ_DEFERRED, 1'b1, "read gate rising during a load");
    check_bits(preamble + 64, 0, "zone 4 read after a deferred start");
    check_step_bits();
  endtask

  // Fill a zone of the image with unit taps, odd levels and the given step
  // The loop shifts are those of the frequency hold check, and the other
  // loops keep their reset settings.
  task automatic place_step_record(input int zone, input logic [23:0] step);
    for (int word = 0; word < 32; word++) image[zone*32+word] = 32'h0;
    for (int index = 0; index < taps; index++) image[zone*32+index] = index == taps - 3 ? 32'h40 : 32'h0;
    foreach (STEP_LEVELS[index]) image[zone*32+11+index] = 32'(STEP_LEVELS[index]) & 32'hFF;
    image[zone*32+20] = {8'h00, step};
    image[zone*32+21] = 32'h041F;
    image[zone*32+22] = 32'h0080_0840;
    image[zone*32+23] = 32'h0000_0008;
    image[zone*32+24] = 32'h0000_0007;
  endtask

  // Read a held level of 1, which leaves the frequency word at 0, and step to
  // another level a number of ADC words after the read gate rises. The errors
  // of the samples across the edge set the word, which then holds.
  task automatic step_read(input int edge_words, input int level, output logic [15:0] word);
    int edges;
    u_adc.hold(1);
    u_monitor.clear();

    // Start on the same phase of clk and adc_clk every time
    do begin
      @(posedge adc_clk);
      edges = int'(($realtime - adc_phase) / ADC_PERIOD + 0.5);
    end while (edges % 3 != 0);
    #(1.0);
    read_gate = 1'b1;
    repeat (edge_words) @(posedge adc_clk);
    #(1.0);
    u_adc.hold(level);
    wait_cycles(300);
    read_register(FREQUENCY, word);
    read_gate = 1'b0;
    wait_idle(100, "step read");
  endtask

  // Compare the frequency words of the three step zones, loaded from the
  // preset memories, with the timing loop alone running
  task automatic check_step_bits();
    logic [15:0] words [0:2][0:5][0:2];
    int apart;
    foreach (STEP_ZONES[choice]) begin
      load_zone(STEP_ZONES[choice]);
      write_register(CONTROL, 16'h0020);
      foreach (EDGE_WORDS[delay])
        foreach (EDGE_LEVELS[index]) step_read(EDGE_WORDS[delay], EDGE_LEVELS[index], words[choice][delay][index]);
      write_register(CONTROL, CONTROL_DEFAULT);
    end
    apart = 0;
    foreach (EDGE_WORDS[delay])
      foreach (EDGE_LEVELS[index]) begin
        note($sformatf("edge after %0d words to level %0d: frequency words %0d, %0d and %0d", EDGE_WORDS[delay],
                       EDGE_LEVELS[index], $signed(words[0][delay][index]), $signed(words[1][delay][index]),
                       $signed(words[2][delay][index])));
        if (words[0][delay][index] !== words[1][delay][index])
          fail($sformatf("edge after %0d words to level %0d: step 0x%06x gives frequency word %0d, step 0x%06x %0d",
                         EDGE_WORDS[delay], EDGE_LEVELS[index], STEP_WORDS[0], $signed(words[0][delay][index]),
                         STEP_WORDS[1], $signed(words[1][delay][index])));
        if (words[0][delay][index] !== words[2][delay][index]) apart++;
      end
    note($sformatf("steps 0x%06x and 0x%06x give different words in %0d of 18 reads", STEP_WORDS[0],
                   STEP_WORDS[2], apart));
    if (apart == 0)
      fail($sformatf("no read tells step 0x%06x from 0x%06x", STEP_WORDS[0], STEP_WORDS[2]));
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] unused;
    logic [31:0] command;

    // First frame at the first clk edge after a pad reset
    pad_reset(RESET_LOW);
    @(posedge clk);
    expect_register(ID, 16'h4852, 16'hFFFF, "first frame after reset");

    // Reset values
    expect_register(CONTROL, CONTROL_DEFAULT, 16'hFFFF, "CONTROL reset value");
    expect_register(STATUS, 16'h0000, 16'hFFFF, "STATUS reset value");
    expect_register(COMMAND, 16'h0000, 16'hFFFF, "COMMAND reads 0");
    expect_register(ZONE, 16'h0000, 16'hFFFF, "ZONE reset value");
    expect_register(PRESET_ADDR, 16'h0000, 16'hFFFF, "PRESET_ADDR reset value");
    expect_register(BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT reset value");

    // Read-write fields
    write_register(CONTROL, 16'hFFFC);
    expect_register(CONTROL, 16'hFFFC & CONTROL_MASK, 16'hFFFF, "CONTROL all ones");
    write_register(CONTROL, 16'h0003);
    expect_register(CONTROL, 16'h0003, 16'hFFFF, "CONTROL soft resets");
    write_register(CONTROL, CONTROL_DEFAULT);
    expect_register(CONTROL, CONTROL_DEFAULT, 16'hFFFF, "CONTROL restored");
    write_register(ZONE, 16'hFFFF);
    expect_register(ZONE, 16'h000F, 16'hFFFF, "ZONE all ones");
    write_register(PRESET_ADDR, 16'hFFFF);
    expect_register(PRESET_ADDR, 16'h01FF, 16'hFFFF, "PRESET_ADDR all ones");

    // Preset words and address increment
    write_register(PRESET_ADDR, 16'd37);
    write_register(PRESET_DATA_HI, 16'hA5C3);
    write_register(PRESET_DATA_LO, 16'h1234);
    expect_register(PRESET_ADDR, 16'd38, 16'hFFFF, "PRESET_ADDR after a data write");
    write_register(PRESET_DATA_HI, 16'h0001);
    write_register(PRESET_DATA_LO, 16'hFFFF);
    write_register(PRESET_ADDR, 16'd37);
    expect_register(PRESET_DATA_LO, 16'h1234, 16'hFFFF, "preset word 37 low");
    expect_register(PRESET_DATA_HI, 16'hA5C3, 16'hFFFF, "preset word 37 high");
    expect_register(PRESET_ADDR, 16'd37, 16'hFFFF, "PRESET_ADDR after reads");
    write_register(PRESET_ADDR, 16'd38);
    expect_register(PRESET_DATA_HI, 16'h0001, 16'hFFFF, "preset word 38 high");
    expect_register(PRESET_DATA_LO, 16'hFFFF, 16'hFFFF, "preset word 38 low");

    // An incomplete image leaves presets_valid clear, so a load is refused
    write_register(PRESET_ADDR, 16'd0);
    write_register(PRESET_DATA_LO, 16'h0001);
    write_register(PRESET_DATA_LO, 16'h0002);
    write_register(PRESET_ADDR, 16'd511);
    write_register(PRESET_DATA_LO, 16'h0003);
    expect_status(PRESETS_VALID, 1'b0, "after a partial image");
    write_register(COMMAND, 16'h0001);
    wait_cycles(20);
    expect_status(LOAD_REFUSED, 1'b1, "zone load without presets");
    write_register(STATUS, 16'h0000);
    expect_status(LOAD_REFUSED, 1'b1, "writing 0 to a sticky bit");
    write_register(STATUS, 16'h0001 << LOAD_REFUSED);
    expect_register(STATUS, 16'h0000, 16'hFFFF, "STATUS after write 1 to clear");

    // Working registers reach the taps
    write_register(PRESET_DATA_HI, 16'h0000);
    for (int index = 0; index < 11; index++) write_register(WORK0 + 7'(index), 16'((index * 37 + 8'h81) & 8'hFF));
    for (int index = 0; index < 11; index++) begin
      logic [7:0] tap;
      tap = 8'((index * 37 + 8'h81) & 8'hFF);
      expect_register(TAP0 + 7'(index), index < taps ? 16'($signed(tap)) : 16'h0000, 16'hFFFF,
                      $sformatf("TAP%0d after WORK%0d", index, index));
    end

    // Read-only registers ignore writes
    write_register(ID, 16'h0000);
    expect_register(ID, 16'h4852, 16'hFFFF, "ID after a write");
    write_register(BIST_RESULT, 16'hFFFF);
    expect_register(BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT after a write");
    write_register(TAP0, 16'h0055);
    expect_register(TAP0, 16'hFF81, 16'hFFFF, "TAP0 after a write");

    // Back-to-back frames at the shortest gap
    for (int index = 0; index < 8; index++) begin
      write_register(ZONE, 16'(index * 5 % 16));
      expect_register(ZONE, 16'(index * 5 % 16), 16'hFFFF, "back-to-back write and read");
    end

    // Short frames write nothing, and bits after 32 are ignored
    write_register(ZONE, 16'd3);
    command = {1'b1, ZONE, 8'h00, 16'h000A};
    u_spi.frame({32'h0, command} >> 1, 31, unused);
    u_spi.frame({32'h0, command} >> 16, 16, unused);
    u_spi.frame({32'h0, command} >> 24, 8, unused);
    u_spi.frame(64'h0, 0, unused);
    expect_register(ZONE, 16'd3, 16'hFFFF, "after short frames");
    u_spi.frame({24'h0, command, 8'hFF}, 40, unused);
    expect_register(ZONE, 16'h000A, 16'hFFFF, "after a 40-bit frame");
    u_spi.frame({24'h0, 1'b0, ID, 8'h00, 16'h0000, 8'hFF}, 40, value);
    if (value !== 16'h4852) fail($sformatf("40-bit read of ID gives 0x%04x", value));

    // Status pin selects
    for (int select = 0; select < 16; select++) begin
      write_register(CONTROL, CONTROL_DEFAULT | 16'(select << 8));
      wait_cycles(8);
      if (u_monitor.status_now !== 1'b0) fail($sformatf("status select %0d is not 0 in idle after reset", select));
    end
    write_register(CONTROL, CONTROL_DEFAULT);
  endtask

  task automatic test_bist();
    logic [15:0] value;
    load_case("sector");
    configure_working(15);
    write_image();

    // BIST in idle, with refused requests while it runs
    clear_status();
    write_register(COMMAND, 16'h0002);
    expect_status(BIST_BUSY, 1'b1, "BIST started");
    write_register(ZONE, 16'd15);
    write_register(COMMAND, 16'h0001);
    read_register(PRESET_DATA_LO, value);
    if (value !== 16'h0000) fail($sformatf("preset read during BIST gives 0x%04x", value));
    write_register(PRESET_DATA_LO, 16'h5555);
    write_register(WORK0 + 7'd20, 16'h0000);
    read_register(STATUS, value);
    if (!value[BIST_BUSY]) fail("BIST ended before the refused requests were checked");
    if (!value[LOAD_REFUSED]) fail("zone load during BIST was not refused");
    if (!value[ACCESS_REFUSED]) fail("preset and working register access during BIST was not refused");

    // A read gate rising during BIST starts the read after it
    read_sector("sector", 2.0, 1'b1);
    read_register(STATUS, value);
    if (!value[READ_DEFERRED]) fail("read gate rising during BIST was not deferred");
    if (!value[BIST_DONE] || value[BIST_FAIL] || value[PRESETS_VALID])
      fail($sformatf("after BIST: STATUS 0x%04x", value));
    expect_register(BIST_RESULT, 16'h0000, 16'hFFFF, "BIST_RESULT");
    check_bits(preamble + 64, 0, "read deferred by BIST");

    // BIST start is refused during a read and during the drain
    clear_status();
    u_monitor.clear();
    read_gate = 1'b1;
    u_adc.start();
    wait_cycles(300);
    write_register(COMMAND, 16'h0002);
    read_register(STATUS, value);
    if (!value[BIST_REFUSED] || value[BIST_BUSY]) fail($sformatf("BIST start during a read: STATUS 0x%04x", value));
    if (!value[BIST_DONE]) fail("a refused BIST start cleared bist_done");
    write_register(STATUS, 16'h0001 << BIST_REFUSED);
    wait (u_adc.done);
    fork
      begin
        #(22.0 + 31.0 * 40.0 - 60.0 + 40.0);
        read_gate = 1'b0;
        fall_bytes = u_monitor.byte_count;
      end
      write_register(COMMAND, 16'h0002);
    join
    wait_idle(100, "drain after refused BIST");
    expect_status(BIST_REFUSED, 1'b1, "BIST start during the drain");
    u_adc.stop();
    check_bits(preamble + 64, 0, "read with refused BIST starts");

    // The next start clears bist_done
    write_register(COMMAND, 16'h0002);
    read_register(STATUS, value);
    if (value[BIST_DONE] || !value[BIST_BUSY]) fail($sformatf("second BIST start: STATUS 0x%04x", value));
    wait_idle(200, "second BIST");
    expect_status(BIST_DONE, 1'b1, "second BIST");

    // Presets written again, then a zone load works
    write_image();
    load_zone(15);
    expect_taps(15, "zone 15 after BIST");
    read_sector("sector", 3.0);
    check_bits(preamble + 64, 0, "read after BIST and zone load");

    // A pad reset stops the March test and keeps what it has written. After
    // about 960 to 1,000 operations, (r0,w1 up) has set every word to ones and
    // (r1,w0 up) has cleared only the words below 96 to 116, so the preset
    // words at memory address 0 read zeros and those at 255 read ones.
    write_register(COMMAND, 16'h0002);
    #(1000.0 * period);
    note("pad reset 1,000 cycles into the BIST");
    pad_reset(RESET_LOW);
    @(posedge clk);
    expect_status(BIST_BUSY, 1'b0, "after a pad reset during BIST");
    check_preset_word(0, 32'h00000000, "P0 word 0 after a stopped BIST");
    check_preset_word(16, 32'h00000000, "P1 word 0 after a stopped BIST");
    check_preset_word(495, 32'hFFFFFFFF, "P0 word 255 after a stopped BIST");
    check_preset_word(511, 32'hFFFFFFFF, "P1 word 255 after a stopped BIST");
  endtask

  task automatic check_preset_word(input int address, input logic [31:0] expected, input string what);
    write_register(PRESET_ADDR, 16'(address));
    expect_register(PRESET_DATA_LO, expected[15:0], 16'hFFFF, what);
    expect_register(PRESET_DATA_HI, expected[31:16], 16'hFFFF, what);
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] unused;
    int target;
    logic [15:0] kinds [0:2];
    kinds[0] = CAPTURE_RESET;
    kinds[1] = DATAPATH_RESET;
    kinds[2] = CAPTURE_RESET | DATAPATH_RESET;

    // Soft resets in mid-read, each one frame long
    load_case("resets");
    configure_working(15);
    u_monitor.clear();
    read_gate = 1'b1;
    u_adc.start();
    for (int event_index = 0; event_index < 3; event_index++) begin
      target = event_index * segment_samples + (segment_samples * (preamble + RESET_DATA_BITS)) / segment_bits;
      wait (u_adc.index >= target);
      #(2.5 * event_index);
      note($sformatf("soft reset 0x%0h at sample %0d", kinds[event_index], u_adc.index));
      write_register(CONTROL, CONTROL_DEFAULT | kinds[event_index]);

      // Hold dec_valid at 0 from a few cycles after the reset takes effect
      // until the releasing frame ends
      if (kinds[event_index] & DATAPATH_RESET)
        fork
          begin
            wait_cycles(10);
            u_monitor.quiet = 1'b1;
          end
        join_none
      write_register(CONTROL, CONTROL_DEFAULT);
      u_monitor.quiet = 1'b0;
      read_register(STATUS, value);
      if (!value[READ_ACTIVE]) fail($sformatf("first access after soft reset: STATUS 0x%04x", value));
    end
    wait (u_adc.done);
    @(posedge adc_clk);
    read_gate = 1'b0;
    wait_idle(100, "drain after soft resets");
    u_adc.stop();
    check_bits(preamble + 64, 3, "soft resets");
    clear_status();

    // Pad reset in mid-read at its minimum length
    load_case("sector");
    u_monitor.clear();
    read_gate = 1'b1;
    u_adc.start();
    wait_cycles(600);
    @(posedge adc_clk);
    #(3.7);
    note("pad reset in mid-read");
    pad_reset(RESET_LOW);
    @(posedge clk);
    expect_register(ID, 16'h4852, 16'hFFFF, "first frame after the pad reset");
    expect_register(CONTROL, CONTROL_DEFAULT, 16'hFFFF, "CONTROL after the pad reset");
    expect_status(PRESETS_VALID, 1'b0, "after the pad reset");
    read_gate = 1'b0;
    wait_idle(100, "drain after the pad reset");
    u_adc.stop();
    configure_working(15);
    read_sector("sector", 1.0);
    check_bits(preamble + 64, 0, "read after the pad reset");

    // Pad reset that ends within a frame: the frame logic stays clear until
    // spi_cs_n rises, so the frame writes nothing
    write_register(ZONE, 16'd0);
    fork
      u_spi.frame({16'h0, 8'h00, 1'b1, ZONE, 8'h00, 16'h0005, 8'h00}, 48, unused);
      begin
        #(22.0 + 3.5 * 40.0);
        pad_reset(RESET_LOW + 50.0);
      end
    join
    expect_register(ZONE, 16'd0, 16'hFFFF, "frame cut by a pad reset");
    write_register(ZONE, 16'd6);
    expect_register(ZONE, 16'd6, 16'hFFFF, "frame after a cut frame");
  endtask

  task automatic test_drain();
    real fall_delay;
    load_case("sector");
    configure_working(15);
    write_register(CONTROL, CONTROL_DEFAULT);
    clear_status();
    read_gate = 1'b1;
    for (int sector = 0; sector < 6; sector++) begin
      fall_delay = 0.4 + 1.6 * sector;
      load_case("sector");
      u_monitor.clear();
      fork
        begin
          wait (u_monitor.status_now == 1'b1);
        end
        begin
          #(200000.0);
          fail("read never started");
        end
      join_any
      disable fork;
      u_adc.start();
      wait (u_adc.done);
      @(posedge adc_clk);
      #(fall_delay);
      read_gate = 1'b0;
      fall_bytes = u_monitor.byte_count;

      // Ask for the next sector during the drain
      #(40.0);
      wait (u_monitor.status_now == 1'b0);
      if (sector < 5) begin
        read_gate = 1'b1;
        fork
          begin
            wait (u_monitor.status_now == 1'b1);
          end
          begin
            #(200000.0);
            fail("deferred read never started");
          end
        join_any
        disable fork;
      end else begin
        wait_idle(100, "last drain");
      end
      u_adc.stop();
      note($sformatf("sector %0d, read gate fell %0.1f ns after an adc_clk edge", sector, fall_delay));
      check_bits(preamble + 64, 0, $sformatf("sector %0d", sector));
    end
    expect_status(READ_DEFERRED, 1'b1, "read gate rising during the drain");
  endtask

  task automatic test_capacity();
    load_case("capacity");
    configure_working(15);
    note("read at 200 Mb/s");
    read_sector("capacity", 2.0);
    report_throughput("capacity_bits_per_cycle");
    check_bits(preamble + 64, 0, "capacity");
    check_full_capacity();
  endtask

  // Read at two bits per cycle, the detector's capacity
  // With clk slowed to the ADC period, each ADC word at step 1.0 gives one
  // step per cycle, so a traceback request comes every 128 cycles, in the
  // last cycle of the 128-cycle traceback before it. Every request must be
  // taken at once, because a request held over to the next cycle meets the
  // following one inside a running traceback.
  task automatic check_full_capacity();
    real clk_period;
    realtime clk_rise;
    realtime offset;
    load_case("capacity");
    configure_working(15);
    clk_period = period;
    @(posedge clk);
    period = ADC_PERIOD;
    wait_cycles(4);
    clk_rise = $realtime;
    @(posedge adc_clk);
    offset = $realtime - clk_rise;
    while (offset >= ADC_PERIOD) offset -= ADC_PERIOD;
    note($sformatf("clk slowed to %0.1f ns, adc_clk rises %0.2f ns after clk", period, offset));
    if (offset < 1.0 || offset > ADC_PERIOD - 1.0) fail("clk and adc_clk edges too close for the capacity read");
    read_sector("capacity", 2.0);
    report_throughput("full_capacity_bits_per_cycle");
    check_bits(preamble + 64, 0, "capacity at two bits per cycle");
    period = clk_period;
    wait_cycles(4);
  endtask


  // Read the current taps into a list
  task automatic read_taps(output int values [0:10]);
    for (int index = 0; index < 11; index++) begin
      logic [15:0] value;
      read_register(TAP0 + 7'(index), value);
      values[index] = int'($signed(value));
    end
  endtask

  // Raise the read gate on a held ADC level for a time, then wait for the drain
  task automatic read_held(input int level, input real length_ns, input string what);
    u_adc.hold(level);
    u_monitor.clear();
    read_gate = 1'b1;
    #(length_ns);
    read_gate = 1'b0;
    wait_idle(100, what);
  endtask

  task automatic test_flags();
    logic [15:0] value;
    real clk_period;
    int expected;
    int start_taps [0:10];
    int end_taps [0:10];
    load_case("sector");
    configure_working(15);

    // Timing loop and adaptation off: the frequency word and the taps hold
    write_register(CONTROL, 16'h0018);
    read_taps(start_taps);
    note("read with the timing loop and adaptation off");
    read_sector("sector", 2.0);
    expect_register(FREQUENCY, 16'h0000, 16'hFFFF, "frequency word with the timing loop off");
    read_taps(end_taps);
    for (int index = 0; index < 11; index++)
      if (end_taps[index] != start_taps[index])
        fail($sformatf("tap %0d moved from %0d to %0d with adaptation off", index, start_taps[index], end_taps[index]));

    // A zone's own read moves the frequency word away from 0 again
    write_register(CONTROL, CONTROL_DEFAULT);
    load_case("acquire");
    read_sector("acquire", 2.0);
    // The integrator settles near the step error, here in 2^-14 samples per bit
    expected = int'(-real'(info[9]) * real'($signed(info[12])) * 1.0e-6 / 256.0);
    read_register(FREQUENCY, value);
    note($sformatf("frequency word %0d after a read at %0d ppm, expected about %0d", $signed(value),
                   $signed(info[12]), expected));
    if ($signed(value) < expected / 2 || $signed(value) > expected * 3 / 2)
      fail($sformatf("frequency word %0d after a read at %0d ppm", $signed(value), $signed(info[12])));

    // A capture soft reset returns the gain to the zone's initial code
    read_register(GAIN, value);
    if (value[7:0] == record_word(15, 22)[23:16]) fail("gain still at its initial code after the read");
    write_register(CONTROL, CONTROL_DEFAULT | CAPTURE_RESET);
    write_register(CONTROL, CONTROL_DEFAULT);
    expect_register(GAIN, 16'(record_word(15, 22)[23:16]), 16'hFFFF, "gain after a capture soft reset");
    wait_cycles(4);
    if (vga_gain !== record_word(15, 22)[23:16])
      fail($sformatf("vga_gain %0d after a capture soft reset", vga_gain));

    // Stretch clk in mid-read so that the FIFO fills and drops words
    clear_status();
    write_register(CONTROL, CONTROL_DEFAULT | 16'h0700);
    load_case("sector");
    u_monitor.clear();
    read_gate = 1'b1;
    u_adc.start();
    wait_cycles(400);
    if (u_monitor.status_now !== 1'b0) fail("status shows fifo_overflow before any overflow");
    note("clk slowed to 15 ns for 2 us");
    clk_period = period;
    period = 15.0;
    #(2000.0);
    period = clk_period;
    wait (u_adc.done);
    @(posedge adc_clk);
    read_gate = 1'b0;
    wait_idle(100, "drain after an overflow");
    u_adc.stop();
    expect_status(FIFO_OVERFLOW, 1'b1, "after words were dropped");
    wait_cycles(8);
    if (u_monitor.status_now !== 1'b1) fail("status select 7 does not show fifo_overflow");
    write_register(STATUS, 16'h0001 << FIFO_OVERFLOW);
    expect_status(FIFO_OVERFLOW, 1'b0, "fifo_overflow cleared");
    wait_cycles(8);
    if (u_monitor.status_now !== 1'b0) fail("status select 7 still high after the clear");
    write_register(CONTROL, CONTROL_DEFAULT);

    // A clean read after the overflow sets nothing
    read_sector("sector", 2.0);
    check_bits(preamble + 64, 0, "read after an overflow");
    expect_status(FIFO_OVERFLOW, 1'b0, "clean read after an overflow");
  endtask

  // With a constant equalizer input every adapted tap sees the same sample,
  // so every adapted tap moves by the same amount
  task automatic test_adapt();
    logic [15:0] value;
    int main_tap;
    int start_taps [0:10];
    int end_taps [0:10];
    int delta;
    load_case("sector");
    configure_working(15);
    main_tap = taps - 3;
    write_register(PRESET_DATA_HI, 16'h0000);
    for (int index = 0; index < 11; index++)
      write_register(WORK0 + 7'(index), index == main_tap ? 16'h0040 : index == main_tap + 1 ? 16'h00FD : 16'h0000);
    write_register(WORK0 + 7'd23, 16'h0008);
    write_register(WORK0 + 7'd24, 16'h0000);
    write_register(CONTROL, 16'h0004);
    read_taps(start_taps);

    note("adaptation on a held level of 8");
    read_held(8, 40000.0, "held-level read");
    read_taps(end_taps);
    if (end_taps[main_tap+1] != start_taps[main_tap+1])
      fail($sformatf("tap %0d adapted from %0d to %0d", main_tap + 1, start_taps[main_tap+1], end_taps[main_tap+1]));
    delta = end_taps[0] - start_taps[0];
    note($sformatf("tap 0 moved by %0d", delta));
    if (delta > -4) fail($sformatf("taps moved by only %0d on a level the targets do not hold", delta));
    for (int index = 0; index < 11; index++) begin
      if (index >= taps) begin
        if (end_taps[index] != 0) fail($sformatf("tap %0d reads %0d", index, end_taps[index]));
      end else if (index != main_tap + 1 && (end_taps[index] - start_taps[index] > delta + 1
                                              || end_taps[index] - start_taps[index] < delta - 1)) begin
        fail($sformatf("tap %0d moved by %0d, tap 0 by %0d", index, end_taps[index] - start_taps[index], delta));
      end
    end

    // Adaptation stops when READ ends. Tap 0 is sampled about 45 cycles after
    // the read gate falls, before the last traceback sends its 128 to 255
    // steps, and must not move through the rest of the drain.
    u_adc.hold(8);
    u_monitor.clear();
    read_gate = 1'b1;
    #(10000.0);
    read_gate = 1'b0;
    read_register(TAP0, value);
    wait_idle(100, "drain of a held-level read");
    note($sformatf("tap 0 at %0d after the read gate fell", $signed(value)));
    expect_register(TAP0, value, 16'hFFFF, "tap 0 after the drain");

    // AGC alone on a held level saturates the gain code at both ends
    write_register(PRESET_DATA_HI, 16'h0080);
    write_register(WORK0 + 7'd22, 16'h0040);
    write_register(CONTROL, 16'h0008);
    read_held(0, 30000.0, "AGC on a zero level");
    expect_register(GAIN, 16'h00FF, 16'hFFFF, "gain code on a zero level");
    if (vga_gain !== 8'hFF) fail($sformatf("vga_gain 0x%02x with the gain code at 255", vga_gain));
    read_held(120, 30000.0, "AGC on a full level");
    expect_register(GAIN, 16'h0000, 16'hFFFF, "gain code on a full level");
    if (vga_gain !== 8'h00) fail($sformatf("vga_gain 0x%02x with the gain code at 0", vga_gain));
    write_register(CONTROL, CONTROL_DEFAULT);
    check_phase_ties();
    check_pattern_ties();
    check_frequency_hold();
  endtask


  // One frame in test mode, where clk replaces spi_sclk and only the pad
  // reset clears the frame logic: the frame starts at the first clk edge
  // after rst_n rises, and MISO is sampled half a period before each edge.
  task automatic test_mode_frame(input logic [31:0] data, output logic [15:0] miso_word);
    logic [31:0] sampled;
    sampled = '0;
    rst_n = 1'b0;
    u_spi.spi_cs_n = 1'b0;
    u_spi.spi_mosi = data[31];
    #(RESET_LOW);
    @(negedge clk);
    rst_n = 1'b1;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bit_index > 0) @(negedge clk);
      u_spi.spi_mosi = data[31-bit_index];
      sampled[31-bit_index] = spi_miso;
      @(posedge clk);
    end
    @(negedge clk);
    u_spi.spi_cs_n = 1'b1;
    u_spi.spi_mosi = 1'b0;
    miso_word = sampled[15:0];
  endtask

  task automatic test_test_mode();
    logic [15:0] value;
    logic [15:0] written;
    written = 16'h052C;

    // Enter test mode with the pad reset held
    u_monitor.armed = 1'b0;
    gain_valid = 1'b0;
    rst_n = 1'b0;
    #(RESET_LOW);
    test_mode = 1'b1;
    scan_en = 1'b0;

    note("read of ID in test mode");
    test_mode_frame({1'b0, ID, 8'h00, 16'h0000}, value);
    if (value !== 16'h4852) fail($sformatf("ID read in test mode gives 0x%04x", value));

    note("write of CONTROL in test mode");
    test_mode_frame({1'b1, CONTROL, 8'h00, written}, value);
    wait_cycles(10);

    // Back to function mode without a reset, then read the write back
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(10);
    u_monitor.armed = 1'b1;
    gain_valid = 1'b1;
    expect_register(CONTROL, written, 16'hFFFF, "CONTROL written in test mode");
    expect_register(ID, 16'h4852, 16'hFFFF, "ID after test mode");

    // A pad reset in function mode restores the defaults, and a read runs
    pad_reset(RESET_LOW);
    wait_cycles(10);
    expect_register(CONTROL, CONTROL_DEFAULT, 16'hFFFF, "CONTROL after the pad reset");
    load_case("sector");
    configure_working(15);
    read_sector("sector", 2.0);
    check_bits(preamble + 64, 0, "read after test mode");
  endtask


  // Bad SPI inputs that the crossing checks must fail, on request only
  task automatic test_spi_fault();
    string fault;
    logic [15:0] value;
    if (!$value$plusargs("spi_fault=%s", fault)) return;
    note({"bad SPI input: ", fault});
    case (fault)
      "edge": u_spi.stray_edge();
      "fast": u_spi.fast_read(ID, value);
      default: fail({"unknown SPI fault ", fault});
    endcase
    expect_register(ID, 16'h4852, 16'hFFFF, "ID after a bad SPI input");
  endtask


  // Working taps that pass the interpolated samples through unchanged
  task automatic write_unit_taps();
    write_register(PRESET_DATA_HI, 16'h0000);
    for (int index = 0; index < 11; index++)
      write_register(WORK0 + 7'(index), index == taps - 3 ? 16'h0040 : 16'h0000);
  endtask

  // A held level between L3 and L5, with L4 moved near it, costs the same on
  // the four phases of the period-4 pattern 0011 and far more elsewhere. The
  // states of those phases (2, 3, 6 and 7) then tie at every step, so every
  // traceback starts from state 7 and each decoded step reads 00 or 11.
  task automatic check_phase_ties();
    int levels [0:7];
    int odd_steps;
    levels = '{11, 13, 1, -1, 11, 13, 1, -1};
    load_case("sector");
    configure_working(15);
    write_unit_taps();
    write_register(WORK0 + 7'd15, 16'h0006);
    write_register(CONTROL, 16'h0000);
    foreach (levels[index]) begin
      note($sformatf("held level %0d with L4 at 6", levels[index]));
      read_held(levels[index], 6000.0 + 10.0 * index, "held-level read");
      if (u_monitor.bit_count < 512)
        fail($sformatf("held level %0d: only %0d bits decoded", levels[index], u_monitor.bit_count));
      odd_steps = 0;
      for (int step = 0; 2 * step + 1 < u_monitor.bit_count; step++)
        if (u_monitor.decoded[2*step] != u_monitor.decoded[2*step+1]) odd_steps++;
      if (odd_steps != 0)
        fail($sformatf("held level %0d: %0d of %0d decoded steps are 01 or 10", levels[index], odd_steps,
                       u_monitor.bit_count / 2));
    end
    write_register(CONTROL, CONTROL_DEFAULT);
  endtask

  // Levels L1, L3, L5 and L7 at one value and the even levels far from it
  // leave the 4T pattern 11110000 as the only sequence whose samples all
  // take an odd level. On a held level near that value its eight phases cost
  // the same at every step: four pass through states 9, 7, 0 and 2, the
  // other four through 8, 5, 1 and 4, and any other path costs over 240
  // more. Every traceback, the last one included, then starts from state 9,
  // the highest on a tie, so each decoded step reads 00 or 11 and the read
  // ends with the steps 00 00 11 before the zero padding. The held level is
  // placed 0 and 4 from the odd levels, for sample metrics of 0 and 1, so
  // the tied path metrics stay at 0 or grow by 2 a step.
  task automatic check_pattern_ties();
    int offsets [0:1];
    int odd_steps;
    int last_one;
    offsets = '{0, 4};
    load_case("sector");
    configure_working(15);
    write_unit_taps();
    for (int index = 0; index < 9; index++)
      write_register(WORK0 + 7'd11 + 7'(index), index % 2 == 1 ? 16'd40 : 16'h00D8);
    write_register(CONTROL, 16'h0000);
    foreach (offsets[choice]) begin
      for (int length = 0; length < 3; length++) begin
        note($sformatf("held level %0d with the odd levels at 40 and the even levels at -40", 40 + offsets[choice]));
        read_held(40 + offsets[choice], 6000.0 + 10.0 * length, "held-level read");
        if (u_monitor.bit_count < 512)
          fail($sformatf("held level %0d: only %0d bits decoded", 40 + offsets[choice], u_monitor.bit_count));
        odd_steps = 0;
        for (int step = 0; 2 * step + 1 < u_monitor.bit_count; step++)
          if (u_monitor.decoded[2*step] != u_monitor.decoded[2*step+1]) odd_steps++;
        if (odd_steps != 0)
          fail($sformatf("held level %0d: %0d of %0d decoded steps are 01 or 10", 40 + offsets[choice], odd_steps,
                         u_monitor.bit_count / 2));
        last_one = u_monitor.bit_count - 1;
        while (last_one > 0 && u_monitor.decoded[last_one] == 1'b0) last_one--;
        if (last_one < 5 || u_monitor.bit_count - 1 - last_one > 6 || u_monitor.decoded[last_one-1] != 1'b1
            || {u_monitor.decoded[last_one-5], u_monitor.decoded[last_one-4], u_monitor.decoded[last_one-3],
                u_monitor.decoded[last_one-2]} != 4'b0000)
          fail($sformatf("held level %0d: the read does not end with the steps 00 00 11 (last 1 at bit %0d of %0d)",
                         40 + offsets[choice], last_one, u_monitor.bit_count));
      end
    end
    write_register(CONTROL, CONTROL_DEFAULT);
  endtask

  // On a held level every equalized sample and its decision stay the same
  // once the interpolator and equalizer windows have filled, so every
  // Mueller-Muller error is zero and the frequency word holds whatever the
  // first samples of the read left in it. A ki_shift of 4 makes one error of
  // y times one level LSB move the word by y, and a kp_shift of 31 keeps the
  // phase kicks out. All nine levels are odd here, and at a step of 1.5 the
  // input pairs give one and two samples in turn, so lane 1's decisions
  // enter the error in every other cycle.
  task automatic check_frequency_hold();
    logic [15:0] first;
    logic [15:0] value;
    int levels [0:8];
    int changed;
    levels = '{-95, -71, -47, -23, 1, 25, 49, 73, 97};
    load_case("sector");
    configure_working(15);
    write_unit_taps();
    foreach (levels[index]) write_register(WORK0 + 7'd11 + 7'(index), 16'(levels[index]) & 16'h00FF);
    write_register(WORK0 + 7'd21, 16'h041F);
    write_register(PRESET_DATA_HI, 16'h0060);
    write_register(WORK0 + 7'd20, 16'h0000);
    write_register(CONTROL, 16'h0020);
    foreach (levels[index]) begin
      u_adc.hold(levels[index]);
      u_monitor.clear();
      read_gate = 1'b1;
      wait_cycles(200);
      read_register(FREQUENCY, first);
      changed = 0;
      for (int reading = 0; reading < 12; reading++) begin
        read_register(FREQUENCY, value);
        if (value !== first) changed++;
      end
      read_gate = 1'b0;
      wait_idle(100, "held-level read");
      read_register(FREQUENCY, value);
      note($sformatf("held level %0d: frequency word %0d, changed in %0d of 12 readings, %0d after the read",
                     levels[index], $signed(first), changed, $signed(value)));
      if (changed != 0 || value !== first)
        fail($sformatf("held level %0d: frequency word moved from %0d in %0d of 12 readings, %0d after the read",
                       levels[index], $signed(first), changed, $signed(value)));
    end
    write_register(CONTROL, CONTROL_DEFAULT);
  endtask

  // Long read from taps fitted for samples a quarter bit late, with every
  // loop and adaptation on. Tap MAIN+1 must keep its preset, which pins the
  // equalizer's delay, so the adapted taps and the timing loop have nothing
  // to drift along. The bounds:
  // - every adapted tap within TAP_BOUND of its preset. Zone 15's taps fitted
  //   a quarter bit apart differ by 6 on tap 1 and 12 on tap 3, so 4 keeps
  //   the equalizer's delay within about a sixth of a bit of its start.
  // - every FREQUENCY reading within FREQUENCY_BOUND (2^-10 samples a bit)
  //   of the case's step error, to allow for the loop's jitter, and their
  //   mean within MEAN_BOUND. A mean error of 4 held over the read would slip
  //   the sampling phase by about 11 input samples.
  localparam int TAP_BOUND = 4;
  localparam int FREQUENCY_BOUND = 16;
  localparam int MEAN_BOUND = 4;

  task automatic check_long_state(input int preset_taps [0:10], input real expected, input string what,
                                  output int frequency);
    logic [15:0] value;
    int now_taps [0:10];
    read_taps(now_taps);
    read_register(FREQUENCY, value);
    frequency = int'($signed(value));
    note($sformatf("%s: taps %0d %0d %0d %0d %0d, frequency word %0d", what, now_taps[0], now_taps[1], now_taps[2],
                   now_taps[3], now_taps[4], frequency));
    for (int index = 0; index < taps; index++) begin
      if (index == taps - 2) begin
        if (now_taps[index] != preset_taps[index])
          fail($sformatf("%s: tap %0d adapted from %0d to %0d", what, index, preset_taps[index], now_taps[index]));
      end else if (now_taps[index] > preset_taps[index] + TAP_BOUND
                   || now_taps[index] < preset_taps[index] - TAP_BOUND) begin
        fail($sformatf("%s: tap %0d at %0d, preset %0d", what, index, now_taps[index], preset_taps[index]));
      end
    end
    if (real'(frequency) > expected + FREQUENCY_BOUND || real'(frequency) < expected - FREQUENCY_BOUND)
      fail($sformatf("%s: frequency word %0d, expected %0.1f", what, frequency, expected));
  endtask

  task automatic test_longread();
    int preset_taps [0:10];
    int frequency;
    int readings;
    int sum;
    real expected;
    load_case("longread");
    configure_case();
    write_register(CONTROL, CONTROL_DEFAULT);
    read_taps(preset_taps);
    for (int index = 0; index < taps; index++)
      if (preset_taps[index] != int'($signed(case_record[index][7:0])))
        fail($sformatf("tap %0d reads %0d before the read, preset %0d", index, preset_taps[index],
                       $signed(case_record[index][7:0])));

    // Step error of the case in 2^-14 input samples a bit
    expected = -real'(info[9]) * real'($signed(info[12])) * 1.0e-6 / 256.0;
    note($sformatf("%0d data bits at %0d ppm, frequency word expected near %0.1f", segment_bits - preamble,
                   $signed(info[12]), expected));
    readings = 0;
    sum = 0;
    fork
      read_sector("longread", 2.0);
      begin
        for (int position = preamble; position + 4096 < sent_count; position += 4096) begin
          wait (u_adc.running && u_adc.index >= position * segment_samples / segment_bits);
          check_long_state(preset_taps, expected, $sformatf("sent bit %0d", position), frequency);
          readings++;
          sum += frequency;
        end
      end
    join
    check_bits(preamble, 0, "long read");
    check_long_state(preset_taps, expected, "after the read", frequency);
    note($sformatf("mean frequency word %0.2f over %0d readings", real'(sum) / readings, readings));
    if (real'(sum) / readings > expected + MEAN_BOUND || real'(sum) / readings < expected - MEAN_BOUND)
      fail($sformatf("mean frequency word %0.2f, expected %0.1f", real'(sum) / readings, expected));
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 3000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us in test %s", limit_us, test_name);
    $finish;
  end

  initial begin
    int read_delay_ps;
    failures = 0;
    clk_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.5;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    adc_phase = 1.3 + 2.1 * (seed % 4);
    if (!$value$plusargs("read_delay_ps=%d", read_delay_ps)) read_delay_ps = 0;
    if (read_delay_ps < 0) fail($sformatf("read start delay %0d ps is negative", read_delay_ps));
    read_delay = read_delay_ps / 1000.0;
    u_monitor.sample_delay = period / 4.0;
    rst_n = 1'b0;
    read_gate = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    gain_valid = 1'b0;
    $readmemh({CASES, "presets.hex"}, image);
    $readmemh({CASES, "presets.info.hex"}, image_info);
    taps = int'(image_info[0]);
    $display("test %s, seed %0d, clk %0.3f ns, adc_clk phase %0.1f ns", test_name, seed, period, adc_phase);
    if (read_delay != 0.0) $display("read start delayed by %0.3f ns", read_delay);

    // Power-up reset
    // The empty chip-select pulse gives the frame logic's asynchronous clear an edge. The chip clears that
    // logic at the level, but a two-state simulation from a random start clears a flop only on the edge.
    #(4.0 * RESET_LOW);
    rst_n = 1'b1;
    wait_cycles(6);
    u_spi.select_pulse();
    u_monitor.armed = 1'b1;
    gain_valid = 1'b1;

    case (test_name)
      "workload": test_workload();
      "acquire": test_acquire();
      "idle": test_idle();
      "zone": test_zone();
      "spi": begin
        test_spi();
        test_test_mode();
        test_spi_fault();
      end
      "bist": test_bist();
      "resets": test_resets();
      "drain": test_drain();
      "capacity": test_capacity();
      "flags": test_flags();
      "adapt": test_adapt();
      "longread": test_longread();
      "hangup": test_hangup();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
