# Finishing stage

source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "route"}]
set stage_input $results/$stage/$design.odb
source flow/setup.tcl
source $wire_values

set reports $results/final/reports
file mkdir $reports

# Fill the rows
# Plain fill cells only: the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final design
write_db $results/final/$design.odb
write_def $results/final/$design.def
write_verilog $results/final/$design.v

# Time the final design on extracted wires
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final/$design.spef
read_spef $results/final/$design.spef
set handle [open $reports/final_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
