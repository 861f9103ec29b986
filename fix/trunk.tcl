# Route the clock trunk again with the wires around its narrowed pieces taken off

# Nets other than the trunk whose wires come within a margin of a narrowed piece
# Rerouting the trunk alone left the same narrowed pieces in every round of release 1.5's change, because the
# wires beside them stayed where they were. Each piece comes as {net x0 y0 x1 y1} in database units.
proc fix_nets_beside {block pieces margin} {
    set names {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            foreach piece $pieces {
                lassign $piece trunk x0 y0 x1 y1
                if {$name eq $trunk} continue
                if {[$shape xMax] < $x0 - $margin || [$shape xMin] > $x1 + $margin ||
                    [$shape yMax] < $y0 - $margin || [$shape yMin] > $y1 + $margin} continue
                lappend names $name
                break
            }
            if {[lindex $names end] eq $name} break
        }
    }
    return [lsort -unique $names]
}

# Route the trunk nets with new narrowed pieces again, together with the nets beside the pieces
# The trunk nets are routed first in each round, with the nets beside them taken off, and those nets
# after them. Stops with an error if a new narrowed piece is left.
proc fix_route_trunk {block start drc_report rounds} {
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set narrowed [eco_new_narrowed $block $start]
    for {set round 1} {$round <= $rounds && [llength $narrowed] > 0} {incr round} {
        set trunks [lsort -unique [lmap piece $narrowed { lindex $piece 0 }]]
        set beside [fix_nets_beside $block $narrowed $margin]
        puts "fix: trunk round $round: [llength $narrowed] narrowed pieces on [join $trunks {, }],\
            [llength $beside] nets beside them"
        global_route -start_incremental
        foreach name [concat $trunks $beside] { odb::dbWire_destroy [[$block findNet $name] getWire] }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations {*}$::route_options
        set narrowed [eco_new_narrowed $block $start]
    }
    if {[llength $narrowed] > 0} { error "fix: [llength $narrowed] new narrowed trunk pieces left: $narrowed" }
    puts "fix: no narrowed trunk piece beyond the start's [llength $start]"
}
