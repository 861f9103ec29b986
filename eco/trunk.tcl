# Route again the clock trunk wire that a change's routing narrowed
#
# The detailed router also reroutes wires of nets that the change did not touch, the clock trunk among
# them, and a piece so rerouted can lie at the default width: 3.65 um of clknet_0__00484_ on Metal2 in
# run r29, beside a leaf buffer of the start, with the fillers out. Each trunk net with a narrowed piece
# that the start does not have gets its wire destroyed and is routed again with its rule. No cell moves,
# so the start's placement and clock tree stay as they are. The start's own narrowed pieces (three, at the
# clock pad and a joint, which the trunk check takes as pin stubs and joints) are left as they are:
# routing those nets again from scratch moved a narrowed piece elsewhere on the trunk (run r30).

# Trunk pieces narrower than their net's rule
# The rule is the release's routing stage's: a piece counts unless it lies within a cell of its own net,
# grown by the reach of a pin stub, or is a joint no longer than half the rule's width. Each piece comes
# as {net x0 y0 x1 y1} in database units.
proc eco_narrowed_trunk {block reach} {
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
            if {!$stub} { lappend found [list [$net getName] $x0 $y0 $x1 $y1] }
        }
    }
    return $found
}

# Route the trunk nets again that have narrowed pieces beyond the start's, up to a number of rounds
# The start's pieces come as the list that eco_narrowed_trunk gave on the start. Stops with an error if
# a new narrowed piece is left, so that no such layout goes on to the next stage.
proc eco_route_trunk {block start drc_report rounds} {
    set dbu [$block getDbUnitsPerMicron]
    set narrowed [eco_new_narrowed $block $start]
    for {set round 1} {$round <= $rounds && [llength $narrowed] > 0} {incr round} {
        set names [lsort -unique [lmap piece $narrowed { lindex $piece 0 }]]
        foreach piece $narrowed {
            lassign $piece name x0 y0 x1 y1
            puts "eco: trunk net $name narrowed from ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])\
                to ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}])"
        }
        global_route -start_incremental
        foreach name $names { odb::dbWire_destroy [[$block findNet $name] getWire] }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations {*}$::route_options
        puts "eco: trunk round $round routed [join $names {, }] again"
        set narrowed [eco_new_narrowed $block $start]
    }
    if {[llength $narrowed] > 0} { error "eco: [llength $narrowed] new narrowed trunk pieces left: $narrowed" }
    puts "eco: no narrowed trunk piece beyond the start's [llength $start]"
}

# Narrowed pieces that the start does not have
proc eco_new_narrowed {block start} {
    set found {}
    foreach piece [eco_narrowed_trunk $block [$block getDbUnitsPerMicron]] {
        if {$piece ni $start} { lappend found $piece }
    }
    return $found
}
