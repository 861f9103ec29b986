// Forwarded interface at the pads

`timescale 1ns / 1ps

module forward_timing_tb;

    localparam real CLK_PERIOD = 7.5;
    localparam real ADC_PERIOD = 10.0;
    localparam real RESET_TIME = 100.0;
    localparam int  PADS = 18;
    localparam int  WARM_LAUNCHES = 2;
    localparam int  REPORTED = 5;
    localparam string NAMES [PADS] = '{
        "dec_data[0]", "dec_data[1]", "dec_data[2]", "dec_data[3]", "dec_data[4]", "dec_data[5]",
        "dec_data[6]", "dec_data[7]", "dec_valid", "vga_gain[0]", "vga_gain[1]", "vga_gain[2]",
        "vga_gain[3]", "vga_gain[4]", "vga_gain[5]", "vga_gain[6]", "vga_gain[7]", "status"};

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b0;
    wire  [3:0]  scan_out;
    wire  [7:0]  vga_gain;
    wire  [7:0]  dec_data;
    wire         dec_clk;
    wire         dec_valid;
    wire         spi_miso;
    wire         status;

    // Function mode, SPI idle
    holmium_rdc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_gate (1'b0),
        .vga_gain  (vga_gain),
        .adc_clk   (adc_clk),
        .adc_data  (16'h0000),
        .dec_clk   (dec_clk),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .scan_out  (scan_out),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .status    (status),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;

    wire [PADS-1:0] pads = {status, vga_gain, dec_valid, dec_data};
    wire divider = dut.\u_core.u_detector.u_forward.divider ;

    // Limits, from the make target
    real setup_ns, hold_ns, margin_ns, spread_ns, window_ns, agree_ns;
    int  window_pads, launches_checked;
    string arrivals_file, report_file, sdf_field;
    int  errors_a = 0, errors_b = 0, errors_c = 0, errors_other = 0;

    task automatic read_limits();
        if (!($value$plusargs("setup_ns=%f", setup_ns) && $value$plusargs("hold_ns=%f", hold_ns)
              && $value$plusargs("margin_ns=%f", margin_ns) && $value$plusargs("spread_ns=%f", spread_ns)
              && $value$plusargs("window_ns=%f", window_ns) && $value$plusargs("window_pads=%d", window_pads)
              && $value$plusargs("agree_ns=%f", agree_ns) && $value$plusargs("launches=%d", launches_checked)
              && $value$plusargs("arrivals=%s", arrivals_file) && $value$plusargs("report=%s", report_file)
              && $value$plusargs("sdf_field=%s", sdf_field))) begin
            $fatal(1, "forward: FAILED, a limit or file is missing from the plusargs");
        end
        if (launches_checked < 2) $fatal(1, "forward: FAILED, %0d launches asked for", launches_checked);
    endtask

    // Static timing arrivals of the SDF's field, from the clk pad's launching edge
    real sta_rise [PADS], sta_fall [PADS], sta_clock_rise, sta_clock_fall;

    function automatic int pad_index(input string name);
        for (int index = 0; index < PADS; index++) begin
            if (NAMES[index] == name) return index;
        end
        return -1;
    endfunction

    task automatic read_arrivals();
        int handle, found, index, column;
        string name, header;
        real arrival [4];
        if (sdf_field != "max" && sdf_field != "min") $fatal(1, "forward: FAILED, SDF field %s", sdf_field);
        column = sdf_field == "max" ? 0 : 2;
        handle = $fopen(arrivals_file, "r");
        if (handle == 0) $fatal(1, "forward: FAILED, cannot read %s", arrivals_file);
        void'($fgets(header, handle));
        found = 0;
        while ($fscanf(handle, "%s %f %f %f %f", name, arrival[0], arrival[1], arrival[2], arrival[3]) == 5) begin
            found++;
            if (name == "dec_clk") begin
                sta_clock_rise = arrival[column];
                sta_clock_fall = arrival[column + 1] - CLK_PERIOD;
            end else begin
                index = pad_index(name);
                if (index < 0) $fatal(1, "forward: FAILED, unknown port %s in %s", name, arrivals_file);
                sta_rise[index] = arrival[column];
                sta_fall[index] = arrival[column + 1];
            end
        end
        $fclose(handle);
        if (found != PADS + 1) $fatal(1, "forward: FAILED, %0d of %0d ports in %s", found, PADS + 1, arrivals_file);
    endtask

    // Make the port registers load a new value on every edge at which dec_clk falls
    // The registers' D pins are forced to one bench value, which flips half a clk period after the edge at
    // which dec_clk rises. Each register then loads the flipped value on the next edge, the one at which
    // dec_clk falls, exactly as its enable lets it, and all 18 pads switch on every launch.
    logic launch_value = 1'b0;
    logic flip_due = 1'b0;
    bit   forcing = 1'b0;

    task automatic force_port_registers();
        force dut.\u_core.u_detector.u_forward.dec_data[0]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[1]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[2]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[3]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[4]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[5]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[6]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_data[7]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.dec_valid$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[0]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[1]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[2]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[3]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[4]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[5]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[6]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.vga_gain[7]$_DFFE_PN0P_ .D = launch_value;
        force dut.\u_core.u_detector.u_forward.status$_DFFE_PN0P_ .D = launch_value;
    endtask

    // Follow the divider at the clk pad
    // Its flop is clocked well after the pad's edge, so the value read at the edge is the one before it.
    int  launches = 0;
    real launch_time, clock_edge_time;
    bit  checking = 1'b0;

    always @(posedge clk) begin
        if (forcing) begin
            if ($isunknown(divider)) begin
                errors_other++;
                $error("forward: the divider is %b at %0.3f ns", divider, $realtime);
            end else if (divider) begin
                if (launches > WARM_LAUNCHES) evaluate_launch();
                launches++;
                launch_time = $realtime;
                clear_launch();
                checking = launches > WARM_LAUNCHES;
            end else begin
                clock_edge_time = $realtime;
                flip_due = 1'b1;
            end
        end
    end

    always @(negedge clk) begin
        if (flip_due) begin
            launch_value = ~launch_value;
            flip_due = 1'b0;
        end
    end

    // Pad transitions of the current launch
    real switch_time [PADS];
    int  switches [PADS];
    real last_change [PADS];
    real last_rise = -1.0e9;
    real rise_min [PADS], rise_max [PADS], fall_min [PADS], fall_max [PADS];
    real worst_setup = 1.0e9, worst_hold = 1.0e9, worst_phase = 1.0e9;
    real pad_setup [PADS], pad_hold [PADS];
    string worst_setup_pad, worst_hold_pad;

    initial begin
        for (int index = 0; index < PADS; index++) begin
            rise_min[index] = 1.0e9;
            fall_min[index] = 1.0e9;
            rise_max[index] = -1.0e9;
            fall_max[index] = -1.0e9;
            last_change[index] = -1.0e9;
            pad_setup[index] = 1.0e9;
            pad_hold[index] = 1.0e9;
        end
    end

    function automatic void clear_launch();
        for (int index = 0; index < PADS; index++) begin
            switches[index] = 0;
        end
    endfunction

    function automatic void pad_switched(input int index);
        real now, delay, hold_margin;
        now = $realtime;
        last_change[index] = now;
        if (!checking) return;
        if ($isunknown(pads[index])) begin
            errors_other++;
            $error("forward: %s is %b at %0.3f ns", NAMES[index], pads[index], now);
            return;
        end
        switches[index]++;
        switch_time[index] = now;
        delay = now - launch_time;
        if (pads[index]) begin
            rise_min[index] = delay < rise_min[index] ? delay : rise_min[index];
            rise_max[index] = delay > rise_max[index] ? delay : rise_max[index];
        end else begin
            fall_min[index] = delay < fall_min[index] ? delay : fall_min[index];
            fall_max[index] = delay > fall_max[index] ? delay : fall_max[index];
        end

        // (a) hold after the last rising edge of dec_clk
        hold_margin = now - last_rise - hold_ns;
        if (hold_margin < pad_hold[index]) pad_hold[index] = hold_margin;
        if (hold_margin < worst_hold) begin
            worst_hold = hold_margin;
            worst_hold_pad = NAMES[index];
        end
        if (hold_margin < 0.0) begin
            errors_a++;
            if (errors_a <= REPORTED) begin
                $error("forward: (a) %s switches %0.3f ns after dec_clk rises, within the %0.1f ns hold window",
                       NAMES[index], now - last_rise, hold_ns);
            end
        end
    endfunction

    for (genvar index = 0; index < PADS; index++) begin : watch
        always @(pads[index]) pad_switched(index);
    end

    // dec_clk edges at its pad
    real clock_rise_min = 1.0e9, clock_rise_max = -1.0e9, clock_fall_min = 1.0e9, clock_fall_max = -1.0e9;

    always @(dec_clk) begin
        real now, setup_margin, latest;
        now = $realtime;
        if (checking && $isunknown(dec_clk)) begin
            errors_other++;
            $error("forward: dec_clk is %b at %0.3f ns", dec_clk, now);
        end else if (checking && dec_clk) begin
            clock_rise_min = now - clock_edge_time < clock_rise_min ? now - clock_edge_time : clock_rise_min;
            clock_rise_max = now - clock_edge_time > clock_rise_max ? now - clock_edge_time : clock_rise_max;

            // (a) setup before this rising edge, for every pad
            latest = -1.0e9;
            for (int index = 0; index < PADS; index++) begin
                setup_margin = now - setup_ns - last_change[index];
                latest = last_change[index] > latest ? last_change[index] : latest;
                if (setup_margin < pad_setup[index]) pad_setup[index] = setup_margin;
                if (setup_margin < worst_setup) begin
                    worst_setup = setup_margin;
                    worst_setup_pad = NAMES[index];
                end
                if (setup_margin < 0.0) begin
                    errors_a++;
                    if (errors_a <= REPORTED) begin
                        $error("forward: (a) %s switches %0.3f ns before dec_clk rises, within the %0.1f ns setup window",
                               NAMES[index], now - last_change[index], setup_ns);
                    end
                end
            end

            // (c) the rising edge follows the last data transition by the setup window and the margin
            if (now - latest < worst_phase) worst_phase = now - latest;
            if (now - latest < setup_ns + margin_ns) begin
                errors_c++;
                if (errors_c <= REPORTED) begin
                    $error("forward: (c) dec_clk rises %0.3f ns after the last data transition, less than %0.2f ns",
                           now - latest, setup_ns + margin_ns);
                end
            end
        end else if (checking) begin
            clock_fall_min = now - launch_time < clock_fall_min ? now - launch_time : clock_fall_min;
            clock_fall_max = now - launch_time > clock_fall_max ? now - launch_time : clock_fall_max;
        end
        if (dec_clk === 1'b1) last_rise = now;
    end

    // (b) the launch spread of one finished launch
    int  evaluated = 0;
    real spread_least [2] = '{1.0e9, 1.0e9};
    int  crowd_most = 0;

    function automatic void evaluate_launch();
        real times [$];
        real spread;
        int crowd, nearby, direction;
        for (int index = 0; index < PADS; index++) begin
            if (switches[index] != 1) begin
                errors_other++;
                $error("forward: %s switched %0d times on the launch at %0.3f ns", NAMES[index], switches[index],
                       launch_time);
            end else begin
                times.push_back(switch_time[index]);
            end
        end
        if (times.size() != PADS) return;
        times.sort();
        spread = times[PADS - 1] - times[0];
        crowd = 0;
        for (int first = 0; first < PADS; first++) begin
            nearby = 0;
            for (int other = first; other < PADS; other++) begin
                if (times[other] - times[first] <= window_ns) nearby++;
            end
            crowd = nearby > crowd ? nearby : crowd;
        end
        evaluated++;
        direction = pads[0] === 1'b1;
        spread_least[direction] = spread < spread_least[direction] ? spread : spread_least[direction];
        crowd_most = crowd > crowd_most ? crowd : crowd_most;
        if (spread < spread_ns || crowd > window_pads) begin
            errors_b++;
            if (errors_b <= REPORTED) begin
                $error("forward: (b) the launch at %0.3f ns spreads over %0.3f ns (at least %0.2f) with %0d pads in %0.2f ns (at most %0d)",
                       launch_time, spread, spread_ns, crowd, window_ns, window_pads);
            end
        end
    endfunction

    // Write each pad's delays beside the static timing arrivals, and its margins
    int disagreements = 0;
    real worst_difference = 0.0;

    function automatic string compare(input string name, input string edge_name, input real low, input real high,
                                      input real arrival);
        real difference;
        difference = high - arrival;
        if ((low - arrival) * (low - arrival) > difference * difference) difference = low - arrival;
        if (difference * difference > worst_difference * worst_difference) worst_difference = difference;
        if (difference > agree_ns || difference < -agree_ns) begin
            disagreements++;
            $error("forward: %s %s at %0.4f to %0.4f ns, static timing gives %0.4f ns", name, edge_name, low, high,
                   arrival);
        end
        return $sformatf("%0.4f\t%0.4f\t%0.4f", low, high, arrival);
    endfunction

    task automatic write_report();
        int handle;
        handle = $fopen(report_file, "w");
        if (handle == 0) $fatal(1, "forward: FAILED, cannot write %s", report_file);
        $fdisplay(handle, "port\trise_min_ns\trise_max_ns\tsta_rise_ns\tfall_min_ns\tfall_max_ns\tsta_fall_ns\tsetup_ns\thold_ns");
        $fdisplay(handle, "dec_clk\t%s\t%s\t-\t-", compare("dec_clk", "rise", clock_rise_min, clock_rise_max, sta_clock_rise),
                  compare("dec_clk", "fall", clock_fall_min, clock_fall_max, sta_clock_fall));
        for (int index = 0; index < PADS; index++) begin
            $fdisplay(handle, "%s\t%s\t%s\t%0.4f\t%0.4f", NAMES[index],
                      compare(NAMES[index], "rise", rise_min[index], rise_max[index], sta_rise[index]),
                      compare(NAMES[index], "fall", fall_min[index], fall_max[index], sta_fall[index]),
                      pad_setup[index], pad_hold[index]);
        end
        $fclose(handle);
    endtask

    initial begin
        int total;
        real run_limit;

        read_limits();
        read_arrivals();

        // Hold the pad reset with the clocks running, then force the port registers
        $display("forward: rst_n low for %0.1f ns", RESET_TIME);
        #(RESET_TIME);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        force_port_registers();
        forcing = 1'b1;
        $display("forward: port registers forced, checking %0d launches", launches_checked);

        // Stop a run in which the launches do not come
        run_limit = (WARM_LAUNCHES + launches_checked + 4) * 2 * CLK_PERIOD;
        fork
            wait (launches == WARM_LAUNCHES + launches_checked + 1);
            #(run_limit);
        join_any
        disable fork;
        if (launches != WARM_LAUNCHES + launches_checked + 1) begin
            $fatal(1, "forward: FAILED, %0d launches in %0.1f ns", launches, run_limit);
        end
        write_report();

        $display("forward: %0d launches checked, each pad rising and falling in turn", evaluated);
        $display("forward: dec_clk rises %0.3f to %0.3f ns after its clk edge and falls %0.3f to %0.3f ns after the launch edge",
                 clock_rise_min, clock_rise_max, clock_fall_min, clock_fall_max);
        $display("forward: (a) worst setup %+0.3f ns (%s) and hold %+0.3f ns (%s) against the %0.1f / %0.1f ns window",
                 worst_setup, worst_setup_pad, worst_hold, worst_hold_pad, setup_ns, hold_ns);
        $display("forward: (b) rising launches spread over %0.3f ns, falling ones over %0.3f ns (at least %0.2f), at most %0d pads in %0.2f ns (limit %0d)",
                 spread_least[1], spread_least[0], spread_ns, crowd_most, window_ns, window_pads);
        $display("forward: (c) dec_clk rises at least %0.3f ns after the last data transition (at least %0.2f)",
                 worst_phase, setup_ns + margin_ns);
        $display("forward: pad delays differ from static timing by at most %+0.4f ns (limit %0.3f), see %s",
                 worst_difference, agree_ns, report_file);

        total = errors_a + errors_b + errors_c + errors_other + disagreements;
        if (evaluated != launches_checked) begin
            $fatal(1, "forward: FAILED, %0d of %0d launches evaluated", evaluated, launches_checked);
        end
        if (total != 0) begin
            $fatal(1, "forward: FAILED, (a) %0d, (b) %0d, (c) %0d, other %0d, static timing %0d", errors_a, errors_b,
                   errors_c, errors_other, disagreements);
        end
        $display("forward: PASSED, %0d launches outside the window and spread", evaluated);
        $finish;
    end

endmodule
