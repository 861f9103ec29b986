# Pad order

# Pad order on each side
# North and south run from west to east, east and west from south to north. The clk pad sits over
# the gap between the delay memories and S0, and the SPI pads under the gap between the presets and S3.
set pad_sides(north) {
    vdd_n0 vss_n0 iovdd_n0 iovss_n0 rst_n read_gate clk vdd_n1 vss_n1
    vga_gain[0] vga_gain[1] vga_gain[2] vga_gain[3] vga_gain[4] vga_gain[5] vga_gain[6] vga_gain[7]
}
set pad_sides(west) {
    vdd_w0 adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]
    adc_clk adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14]
    adc_data[15] vss_w0
}
set pad_sides(east) {
    vdd_e0 vss_e0 iovdd_e0 iovss_e0 dec_clk dec_data[0] dec_data[1] dec_data[2] dec_data[3] dec_data[4]
    dec_data[5] dec_data[6] dec_data[7] dec_valid iovdd_e1 iovss_e1 scan_out[0] scan_out[1] scan_out[2]
    scan_out[3]
}
set pad_sides(south) {
    vdd_s0 iovdd_s0 iovss_s0 test_mode spi_sclk spi_cs_n spi_mosi spi_miso status scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] vss_s0
}

# Give the gaps along a side, before each pad and after the last
# A supply pad keeps one I/O filler from its neighbours, because some pairs of the kit's supply pads
# break contact and TopVia2 spacing where they abut. Every side keeps one from its corners too.
proc pad_gaps {names} {
    global pad_gap
    set supply {^(io)?v(dd|ss)_[nsew][0-9]+$}
    set gaps {}
    set previous 1
    foreach name $names {
        set current [regexp $supply $name]
        lappend gaps [expr {$previous || $current ? $pad_gap : 0.0}]
        set previous $current
    }
    lappend gaps $pad_gap
    return $gaps
}
