# Timing of one mode at one corner on extracted wires

set out $::env(DRV_OUT)
set mode $::env(DRV_MODE)
file mkdir $out

# Read the layout, the corner's libraries and the mode's constraints behind the tree
foreach library $::env(DRV_LIBS) { read_liberty $library }
read_db $::env(DRV_LAYOUT)
set ::clock_tree_built 1
if {[info exists ::env(DRV_SDC)] && $::env(DRV_SDC) ne ""} {
    read_sdc $::env(DRV_SDC)
} else {
    read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DRV_SPEF)] 1]
read_spef $::env(DRV_SPEF)
sta::set_path_divider /

# Report one path to every output, in the pad arrival table's format
set ports [all_outputs]
report_checks -path_delay max -to $ports -group_path_count 1000 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 4 > $out/setup.rpt
report_checks -path_delay min -to $ports -group_path_count 1000 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 4 > $out/hold.rpt

# Write each output's slack and the worst of the whole design
# An output that the mode leaves untimed, such as scan_out in func, is written as -.
proc worst_to {port delay} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "-" }
    format %.4f [get_property [lindex $paths 0] slack]
}
set handle [open $out/slack.tsv w]
puts $handle "kind\tname\tsetup_ns\thold_ns"
foreach port [get_ports {dec_data[*] dec_valid vga_gain[*] status spi_miso scan_out[*]}] {
    set name [get_full_name $port]
    puts $handle "port\t$name\t[worst_to $port max]\t[worst_to $port min]"
}
puts $handle [format "design\tworst\t%.4f\t%.4f" [worst_slack -max] [worst_slack -min]]
puts $handle [format "design\ttotal_negative\t%.4f\t%.4f" [total_negative_slack -max] [total_negative_slack -min]]
close $handle

# Write the paths from one net's driver, when asked, with '-' where none is timed
if {[info exists ::env(DRV_FROM_NET)] && $::env(DRV_FROM_NET) ne ""} {
    set from_net $::env(DRV_FROM_NET)
    set driver [get_pins -of_objects [get_nets $from_net] -filter "direction == output"]
    if {[llength $driver] != 1} { error "timing: no single driver of $from_net" }
    set handle [open $out/from.tsv w]
    puts $handle "net\tendpoints\tsetup_ns\thold_ns"

    # Read each search's slack before the next search, which frees its paths
    set setup [find_timing_paths -from $driver -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    set endpoints [llength $setup]
    set setup_slack [expr {$endpoints ? [format %.4f [get_property [lindex $setup 0] slack]] : "-"}]
    set hold [find_timing_paths -from $driver -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set hold_slack [expr {[llength $hold] ? [format %.4f [get_property [lindex $hold 0] slack]] : "-"}]
    puts $handle "$from_net\t$endpoints\t$setup_slack\t$hold_slack"
    close $handle
    report_checks -from $driver -path_delay max -format full_clock_expanded > $out/from_setup.rpt
    report_checks -from $driver -path_delay min -format full_clock_expanded > $out/from_hold.rpt
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded > $out/worst_hold.rpt
puts "timing: $mode written to $out"
