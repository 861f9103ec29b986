# Mode timing of a saved stage

source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set stage_input $results/$stage/$design.odb
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set sdc_func constraints/$mode.sdc
source flow/setup.tcl

set reports $results/$stage/reports
file mkdir $reports
estimate_parasitics -placement

# Report the mode at both corners
set handle [open $reports/timing_$mode.txt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack > $reports/timing_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -sort_by_slack > $reports/timing_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_electrical.rpt
