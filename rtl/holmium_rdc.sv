// Holmium-RDC pad ring and core

module holmium_rdc (
    input  wire clk,
    input  wire rst_n,
    input  wire read_gate,
    output wire [7:0] vga_gain,
    input  wire adc_clk,
    input  wire [15:0] adc_data,
    output wire dec_clk,
    output wire [7:0] dec_data,
    output wire dec_valid,
    output wire [3:0] scan_out,
    input  wire spi_sclk,
    input  wire spi_cs_n,
    input  wire spi_mosi,
    output wire spi_miso,
    output wire status,
    input  wire test_mode,
    input  wire scan_en,
    input  wire [3:0] scan_in
);

    // Core side of the pads
    logic core_clk;
    logic core_rst_n;
    logic core_read_gate;
    logic [7:0] core_vga_gain;
    logic core_adc_clk;
    logic [15:0] core_adc_data;
    logic core_dec_clk;
    logic [7:0] core_dec_data;
    logic core_dec_valid;
    logic [3:0] core_scan_out;
    logic core_spi_sclk;
    logic core_spi_cs_n;
    logic core_spi_mosi;
    logic core_spi_miso;
    logic core_status;
    logic core_test_mode;
    logic core_scan_en;
    logic [3:0] core_scan_in;

    // North pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_read_gate (.pad(read_gate), .p2c(core_read_gate));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    sg13g2_IOPadOut30mA u_pad_vga_gain_0 (.pad(vga_gain[0]), .c2p(core_vga_gain[0]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_1 (.pad(vga_gain[1]), .c2p(core_vga_gain[1]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_2 (.pad(vga_gain[2]), .c2p(core_vga_gain[2]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_3 (.pad(vga_gain[3]), .c2p(core_vga_gain[3]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_4 (.pad(vga_gain[4]), .c2p(core_vga_gain[4]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_5 (.pad(vga_gain[5]), .c2p(core_vga_gain[5]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_6 (.pad(vga_gain[6]), .c2p(core_vga_gain[6]));
    sg13g2_IOPadOut30mA u_pad_vga_gain_7 (.pad(vga_gain[7]), .c2p(core_vga_gain[7]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

    // West pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(core_adc_data[0]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(core_adc_data[1]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(core_adc_data[2]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(core_adc_data[3]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(core_adc_data[4]));
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(core_adc_data[5]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(core_adc_data[6]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(core_adc_data[7]));
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(core_adc_data[8]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(core_adc_data[9]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(core_adc_data[10]));
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(core_adc_data[11]));
    sg13g2_IOPadIn u_pad_adc_data_12 (.pad(adc_data[12]), .p2c(core_adc_data[12]));
    sg13g2_IOPadIn u_pad_adc_data_13 (.pad(adc_data[13]), .p2c(core_adc_data[13]));
    sg13g2_IOPadIn u_pad_adc_data_14 (.pad(adc_data[14]), .p2c(core_adc_data[14]));
    sg13g2_IOPadIn u_pad_adc_data_15 (.pad(adc_data[15]), .p2c(core_adc_data[15]));
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

    // East pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    sg13g2_IOPadOut30mA u_pad_dec_clk (.pad(dec_clk), .c2p(core_dec_clk));
    sg13g2_IOPadOut30mA u_pad_dec_data_0 (.pad(dec_data[0]), .c2p(core_dec_data[0]));
    sg13g2_IOPadOut30mA u_pad_dec_data_1 (.pad(dec_data[1]), .c2p(core_dec_data[1]));
    sg13g2_IOPadOut30mA u_pad_dec_data_2 (.pad(dec_data[2]), .c2p(core_dec_data[2]));
    sg13g2_IOPadOut30mA u_pad_dec_data_3 (.pad(dec_data[3]), .c2p(core_dec_data[3]));
    sg13g2_IOPadOut30mA u_pad_dec_data_4 (.pad(dec_data[4]), .c2p(core_dec_data[4]));
    sg13g2_IOPadOut30mA u_pad_dec_data_5 (.pad(dec_data[5]), .c2p(core_dec_data[5]));
    sg13g2_IOPadOut30mA u_pad_dec_data_6 (.pad(dec_data[6]), .c2p(core_dec_data[6]));
    sg13g2_IOPadOut30mA u_pad_dec_data_7 (.pad(dec_data[7]), .c2p(core_dec_data[7]));
    sg13g2_IOPadOut30mA u_pad_dec_valid (.pad(dec_valid), .c2p(core_dec_valid));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
    sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));

    // South pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
    sg13g2_IOPadOut30mA u_pad_status (.pad(status), .c2p(core_status));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();

    // Core
    rdc_core u_core (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .read_gate  (core_read_gate),
        .vga_gain   (core_vga_gain),
        .adc_clk    (core_adc_clk),
        .adc_data   (core_adc_data),
        .dec_clk    (core_dec_clk),
        .dec_data   (core_dec_data),
        .dec_valid  (core_dec_valid),
        .scan_out   (core_scan_out),
        .spi_sclk   (core_spi_sclk),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .spi_miso   (core_spi_miso),
        .status     (core_status),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .scan_in    (core_scan_in)
    );

endmodule
