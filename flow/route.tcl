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

# Find trunk wire that the router narrowed
# A piece narrower than its rule counts unless it lies within a cell of its own net, grown by the reach of
# a pin stub, or is a joint no longer than half the rule's width.
proc narrowed_trunk {block reach} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        set cells [lmap pin [$net getITerms] { [$pin getInst] getBBox }]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer_rule [$rule getLayerRule [$shape getTechLayer]]
            if {$layer_rule eq "NULL"} continue
            set wide [$layer_rule getWidth]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            set narrow [expr {min($x1 - $x0, $y1 - $y0)}]
            set length [expr {max($x1 - $x0, $y1 - $y0) - ([$shapes isPatch] ? 0 : $narrow)}]
            if {$narrow >= $wide || $length <= $wide / 2} continue
            set stub 0
            foreach cell $cells {
                if {$x0 >= [$cell xMin] - $reach && $y0 >= [$cell yMin] - $reach &&
                    $x1 <= [$cell xMax] + $reach && $y1 <= [$cell yMax] + $reach} { set stub 1; break }
            }
            if {!$stub} { lappend found [list $x0 $y0 $x1 $y1] }
        }
    }
    return $found
}

# Clear the cells under narrowed trunk wire and route the trunk again
# The trunk crosses the rows on Metal2, and over a packed row the pins below leave no room for the rule.
# The cells there are moved aside under a blockage, and the trunk and the moved cells' nets are routed again.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set margin_x [expr {$trunk_padding * [[$first_row getSite] getWidth]}]
set narrowed [narrowed_trunk $block $dbu]
for {set round 1} {$round <= $trunk_route_rounds && [llength $narrowed] > 0} {incr round} {
    global_route -start_incremental
    foreach piece $narrowed {
        lassign $piece x0 y0 x1 y1
        set x0 [expr {max($x0 - $margin_x, [$core xMin])}]
        set x1 [expr {min($x1 + $margin_x, [$core xMax])}]
        set centre [expr {([lindex $piece 0] + [lindex $piece 2]) / 2}]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED} || [[$inst getMaster] getType] ni {CORE BLOCK}} continue
            set box [$inst getBBox]
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {[$box xMax] <= $centre} { set x0 [$box xMax] } else { set x1 [$box xMin] }
        }
        create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
    }
    set places {}
    foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
    detailed_placement
    set ripped 0
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst] && [dict get $places $inst] eq [$inst getLocation]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations {*}$route_options
    set violations [count_markers $reports/route_drc.rpt]
    puts "route: round $round cleared [llength $narrowed] narrowed trunk pieces, routed $ripped nets again, $violations violations"
    set narrowed [narrowed_trunk $block $dbu]
}
puts "route: [llength $narrowed] narrowed trunk pieces left"
check_placement -verbose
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
