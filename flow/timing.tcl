# Mode timing of a saved stage

source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set stage_input $results/$stage/$design.odb
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set sdc_func constraints/$mode.sdc

# Read the constraints behind the tree from the clock tree stage on
set tree_built [expr {$stage ni {floorplan place}}]
if {$tree_built} { set ::clock_tree_built 1 }

# Read one corner alone where one is named
# With both corners in one session the timer mixes their latencies of the forwarded clock behind the tree.
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
    set corners [list $corner]
    read_db $stage_input
    source flow/corner.tcl
    read_sdc $sdc_func
    set_thread_count $threads
    set suffix _$corner
} else {
    set corners {slow fast}
    source flow/setup.tcl
    set suffix ""
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    source $wire_values
}

set reports $results/$stage/reports
file mkdir $reports
estimate_parasitics -placement

# Find the worst slack and the total of the misses to the forwarded outputs
set forwarded [get_ports {dec_data[*] dec_valid vga_gain[*] status}]
proc port_slack {ports delay corner_option} {
    set paths [find_timing_paths -to $ports -path_delay $delay {*}$corner_option \
        -group_path_count [llength $ports] -endpoint_path_count 1]
    if {[llength $paths] == 0} { error "timing: no $delay path to the forwarded outputs" }
    set slacks [lmap path $paths { get_property $path slack }]
    set misses [lmap slack $slacks { expr {min($slack, 0.0)} }]
    list [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$misses] [llength $slacks]
}

# Report the mode at each corner
set handle [open $reports/timing_$mode$suffix.txt w]
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max {*}$corner_option]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min {*}$corner_option]]"
    foreach delay {max min} check {setup hold} {
        lassign [port_slack $forwarded $delay $corner_option] worst total count
        puts $handle [format "%s forwarded_%s_wns %.3f tns %.3f ports %d" $corner $check $worst $total $count]
    }
}
close $handle
set corner_option [expr {[llength $corners] > 1 ? [list -corner slow] : {}}]
report_checks -path_delay max {*}$corner_option -group_path_count 3 -endpoint_path_count 1 -sort_by_slack > $reports/timing_${mode}${suffix}_setup.rpt
set corner_option [expr {[llength $corners] > 1 ? [list -corner fast] : {}}]
report_checks -path_delay min {*}$corner_option -group_path_count 3 -endpoint_path_count 1 -sort_by_slack > $reports/timing_${mode}${suffix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}${suffix}_electrical.rpt
