# Finishing of the metal-only change

source flow/settings.tcl
set out $::env(METAL_RESULTS)
set stage_input $out/change/2_route.odb
source flow/setup.tcl
source $wire_values

set reports $out/final/reports
file mkdir $reports

# Write the final design
global_connect
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v

# Time the final design on extracted wires
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final/$design.spef
read_spef $out/final/$design.spef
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
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets metal_*]] > $reports/metal_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
