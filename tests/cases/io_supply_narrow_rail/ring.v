// Output drivers of release 1.3, core side left open
module holmium_rdc;
 sg13g2_IOPadOut30mA u_pad_dec_clk (.pad(dec_clk));
 sg13g2_IOPadOut30mA u_pad_dec_data_0 (.pad(dec_data[0]));
 sg13g2_IOPadOut30mA u_pad_dec_data_1 (.pad(dec_data[1]));
 sg13g2_IOPadOut30mA u_pad_dec_data_2 (.pad(dec_data[2]));
 sg13g2_IOPadOut30mA u_pad_dec_data_3 (.pad(dec_data[3]));
 sg13g2_IOPadOut30mA u_pad_dec_data_4 (.pad(dec_data[4]));
 sg13g2_IOPadOut30mA u_pad_dec_data_5 (.pad(dec_data[5]));
 sg13g2_IOPadOut30mA u_pad_dec_data_6 (.pad(dec_data[6]));
 sg13g2_IOPadOut30mA u_pad_dec_data_7 (.pad(dec_data[7]));
 sg13g2_IOPadOut30mA u_pad_dec_valid (.pad(dec_valid));
 sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]));
 sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]));
 sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]));
 sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]));
 sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso));
 sg13g2_IOPadOut30mA u_pad_status (.pad(status));
 sg13g2_IOPadOut30mA u_pad_vga_gain_0 (.pad(vga_gain[0]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_1 (.pad(vga_gain[1]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_2 (.pad(vga_gain[2]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_3 (.pad(vga_gain[3]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_4 (.pad(vga_gain[4]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_5 (.pad(vga_gain[5]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_6 (.pad(vga_gain[6]));
 sg13g2_IOPadOut30mA u_pad_vga_gain_7 (.pad(vga_gain[7]));
endmodule
