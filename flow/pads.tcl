# Pad ring

# Pad supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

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

# Find a pad by its port, or a supply pad by its instance name
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach pin [[$port getNet] getITerms] {
            if {[[[$pin getInst] getMaster] isPad]} { return [[$pin getInst] getName] }
        }
        error "pads: port $name reaches no pad"
    }
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} { error "pads: no pad for $name" }
    return [$inst getName]
}

# Make the pad rows inside the bond pads and seal ring
# The platform's pad abstracts give the corner cell the pad site, not a corner site of its own.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_ioSite -offset $io_offset

# Place the pads evenly along each side
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
    set names [lmap name $pad_sides($side) { find_pad $name }]
    puts "pads: [llength $names] on the $side side"
    place_pads -row $row $names
}

# Fill the corners and gaps
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Check that no supply pad abuts another pad
# Some supply pads break the kit's spacing rules where they abut another pad.
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        lappend pad_boxes [list [$inst getName] [expr {$master in $supply_masters}] [$inst getBBox]]
    }
}
foreach entry $pad_boxes {
    lassign $entry name supply box
    if {!$supply} continue
    foreach other $pad_boxes {
        lassign $other other_name other_supply other_box
        if {$other_name eq $name} continue
        set abut_x [expr {([$box xMax] == [$other_box xMin] || [$box xMin] == [$other_box xMax]) && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        set abut_y [expr {([$box yMax] == [$other_box yMin] || [$box yMin] == [$other_box yMax]) && \
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
        if {$abut_x || $abut_y} { error "pads: supply pad $name abuts $other_name with no filler" }
    }
}

# Place the bond pads outside the pad cells
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
