# Routing stage

source flow/settings.tcl
set stage_input $results/cts/$design.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/route/reports
file mkdir $reports

# Read the tree's constraints
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Route on Metal2 to Metal5, with Metal1 for pin access
# The upper clock nets keep to the layers that cross the grid's rail joints without a jog.
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end] -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Count the markers in a router report
proc count_markers {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# Route globally
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_iterations \
    -allow_congestion
set overflow [count_markers $reports/congestion.rpt]
puts "route: global route overflow markers $overflow"

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# Time the global routes
estimate_parasitics -global_routing
set handle [open $reports/global_route_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
close $handle

# Repair on the global routes
# The routes of moved and new cells are updated incrementally.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set handle [open $reports/global_route_repaired.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}
close $handle

# Stop here if the global route is not worth routing in detail
set setup_wns [worst_slack -max]
if {$overflow > $route_overflow_limit} { error "route: $overflow overflow markers after global route" }
if {$setup_wns < -$route_setup_limit} { error "route: setup slack [format %.3f $setup_wns] ns after global route" }

# Route in detail
# A further call goes on from the wires of the last one, and routing stops once a call gains little.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations {*}$route_options
set violations [count_markers $reports/route_drc.rpt]
for {set call 2} {$call <= $route_calls && $violations > 0} {incr call} {
    set previous $violations
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations {*}$route_options
    set violations [count_markers $reports/route_drc.rpt]
    puts "route: call $call left $violations violations"
    if {$violations > 0.9 * $previous} break
}

# Route the trunk again among the finished wires
# Routed with everything else, the trunk loses its wider rule beside crowded pins. Routed alone among the
# finished wires, it keeps the rule.
global_route -start_incremental
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations {*}$route_options
set violations [count_markers $reports/route_drc.rpt]
puts "route: $trunk_nets trunk nets routed again, detailed route violations $violations"
check_antennas -report_file $reports/antenna.rpt

# Write the routed design
# Extraction drops the router's patches, so the database is written first.
write_db $results/route/$design.odb
write_def $results/route/$design.def

# Report on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/route/$design.spef
read_spef $results/route/$design.spef
set handle [open $reports/route_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $handle "overflow_markers $overflow"
puts $handle "drc_violations $violations"
close $handle
