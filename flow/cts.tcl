# Clock tree stage

source flow/settings.tcl
set stage_input $results/place/$design.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/cts/reports
file mkdir $reports

# Build the trees
# The tree builder's own wide rules are left off, and the trunk gets its rule below.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$cts_options

# Make the trunk rule
# Only the width is doubled. With doubled spacing as well, the router kept tapering the trunk beside
# crowded pins and five clearing rounds did not converge; the specification asks for width alone.
create_ndr -name $trunk_rule -width *2 -spacing *1

# Walk up from each root gate to the clk pad
set trunk_nets {}
foreach name $root_gates {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {1} {
        if {$net ni $trunk_nets} { lappend trunk_nets $net }
        set driver NULL
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq "NULL" || [[$driver getMaster] isPad]} break
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { error "cts: [$driver getName] on the trunk is no buffer" }
        set net [[lindex $inputs 0] getNet]
    }
}

# Give the trunk its rule
foreach net $trunk_nets { assign_ndr -ndr $trunk_rule -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets on $trunk_rule"

# Legalize the tree
detailed_placement

# Clear the rows around each trunk cell
# Padding keeps only the cell's own row free, and pins in the rows above and below left the trunk no room
# for its wide wires, so the router wrote them at default width. The blockages frame each cell and stay in
# the database for every later legalization, and the cells are fixed, because a frame that a legalizer has
# moved its cell out of keeps nothing free. Frames are cut around the other trunk cells, because a fixed
# cell under a blockage fails the placement check.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set margin_x [expr {$trunk_padding * [[$first_row getSite] getWidth]}]
set margin_y [expr {$trunk_keepout_rows * [[$first_row getSite] getHeight]}]
set trunk_cells {}
foreach net $trunk_nets {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isPad] || $inst in $trunk_cells} continue
        lappend trunk_cells $inst
    }
}

# Cut a rectangle around a box
proc cut_around {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $x1 <= $bx0 || $by1 <= $y0 || $y1 <= $by0} { return [list $rect] }
    set pieces {}
    if {$x0 < $bx0} { lappend pieces [list $x0 $y0 $bx0 $y1] }
    if {$bx1 < $x1} { lappend pieces [list $bx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $bx0)}]
    set right [expr {min($x1, $bx1)}]
    if {$y0 < $by0} { lappend pieces [list $left $y0 $right $by0] }
    if {$by1 < $y1} { lappend pieces [list $left $by1 $right $y1] }
    return $pieces
}

set trunk_boxes [lmap inst $trunk_cells {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst $trunk_cells {
    set box [$inst getBBox]
    set left [expr {max([$box xMin] - $margin_x, [$core xMin])}]
    set right [expr {min([$box xMax] + $margin_x, [$core xMax])}]
    set bottom [expr {max([$box yMin] - $margin_y, [$core yMin])}]
    set top [expr {min([$box yMax] + $margin_y, [$core yMax])}]
    set frame [list \
        [list $left $bottom $right [$box yMin]] \
        [list $left [$box yMax] $right $top] \
        [list $left [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] $right [$box yMax]]]
    foreach other $trunk_boxes {
        set frame [concat {*}[lmap rect $frame { cut_around $rect $other }]]
    }
    foreach rect $frame {
        lassign $rect x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        create_blockage -region [lmap value $rect { expr {$value / double($dbu)} }]
    }
    $inst setPlacementStatus FIRM
}
puts "cts: [llength $trunk_cells] trunk cells fixed in cleared rows"

# Read the constraints again on the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack_before.rpt
report_worst_slack -min >> $reports/cts_slack_before.rpt

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
set handle [open $reports/cts_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_design_area

# Write the tree
write_db $results/cts/$design.odb
write_def $results/cts/$design.def
