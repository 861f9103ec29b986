# SDF of a final layout at one corner

# Read the layout, the corner's libraries and the function constraints behind the tree
foreach library $::env(DRV_LIBS) { read_liberty $library }
read_db $::env(DRV_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the wires scaled to the corner
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DRV_SPEF)] 1]
read_spef $::env(DRV_SPEF)
sta::set_path_divider /

# Write the delays
# The output pads drive the board load that the constraints set, so their delays in the SDF include it.
write_sdf -divider / -digits 4 -no_timestamp $::env(DRV_SDF)
puts "sdf: written to $::env(DRV_SDF)"

# Report the forwarded ports' arrivals from the clk pad, for the bench's comparison
# The derates and uncertainties of the constraints are taken off, so that the arrivals rest on the same
# delays as the SDF.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set handle [open $::env(DRV_ARRIVALS) w]
puts $handle "port\tmax_rise_ns\tmax_fall_ns\tmin_rise_ns\tmin_fall_ns"
foreach port [get_ports {dec_clk dec_data[*] dec_valid vga_gain[*] status}] {
    set pin [sta::get_port_pin $port]
    set row [get_full_name $port]
    foreach delay {max min} {
        foreach edge {rise fall} {
            lappend row [format %.4f [get_property $pin arrival_${delay}_${edge}]]
        }
    }
    puts $handle [join $row \t]
}
close $handle
puts "sdf: arrivals written to $::env(DRV_ARRIVALS)"

# Write each forwarded port's slack on the same delays
# An output that the mode leaves untimed is written as -.
proc worst_to {port delay} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "-" }
    format %.4f [get_property [lindex $paths 0] slack]
}
set handle [open $::env(DRV_SDF_SLACK) w]
puts $handle "port\tsetup_ns\thold_ns"
foreach port [get_ports {dec_data[*] dec_valid vga_gain[*] status}] {
    puts $handle "[get_full_name $port]\t[worst_to $port max]\t[worst_to $port min]"
}
close $handle
puts "sdf: slack written to $::env(DRV_SDF_SLACK)"
