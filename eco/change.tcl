# Functional change on the routed layout

source flow/settings.tcl
set stage_input $::env(ECO_START)
source flow/setup.tcl
source $wire_values

set eco $::env(ECO_RESULTS)
set reports $eco/change/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Record each net's pins with their cells and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend entry "[$inst getName]/[[$pin getMTerm] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set before [net_pins $block]

# Record the start's narrowed trunk pieces, which the routing steps leave as they are
source eco/trunk.tcl
set trunk_start [eco_narrowed_trunk $block [$block getDbUnitsPerMicron]]
set trunk_handle [open $eco/change/trunk_start.txt w]
foreach piece $trunk_start { puts $trunk_handle $piece }
close $trunk_handle
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }

# Open an incremental global route ahead of the edits
global_route -start_incremental

# Take the fillers out, keeping their places
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
puts "eco: took out [llength $fillers] fillers"

# Apply the netlist change
# The generated list calls these four, and keeps the nets that lost a load for the sweep below.
set dropped_nets {}
proc eco_cell {name master} {
    odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin_name net_name} {
    set pin [[$::block findInst $inst_name] findITerm $pin_name]
    set old [$pin getNet]
    if {$old ne "NULL"} {
        lappend ::dropped_nets [$old getName]
        $pin disconnect
    }
    $pin connect [$::block findNet $net_name]
}
proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend ::dropped_nets [[$pin getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
}
source $eco/netlist/change.tcl

# Remove the logic that no longer drives anything
# Only cells in the fan-in of a rewired pin are candidates, so cells of the start stay unless the change
# cut them off.
set removed {}
set queue [lsort -unique $dropped_nets]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loaded 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [llength [$driver getITerms]] == 0} continue
        set outputs_loaded 0
        foreach pin [$driver getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || [$pin getNet] eq $net} continue
            if {[llength [[$pin getNet] getITerms]] > 1} { set outputs_loaded 1 }
        }
        if {$outputs_loaded} continue
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                lappend queue [[$pin getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: removed [llength $removed] cells that drive nothing now"

# Add the spare cell groups
# Each group holds two inverters, two NAND2, two NOR2, a multiplexer and a flip-flop with reset, with
# every input tied low by one of two tie cells, and nothing on their outputs. The flip-flop's clock is
# tied too, so it stays off the clock tree and the scan chains.
set spare_kinds {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 mux2_1 dfrbpq_1}

# Pick the groups' places: a grid over the core clear of the memories, and four around each of the
# timing loop, the hang-up detector and the register file
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 20]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc in_macro {x y} {
    foreach box $::macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}
set spare_places {}
set group 0
foreach row {1 3 5 7 9} {
    foreach column {1 3 5 7 9} {
        set x [expr {[$core xMin] + [$core dx] * $column / 10}]
        set y [expr {[$core yMin] + [$core dy] * $row / 10}]
        if {[in_macro $x $y]} continue
        lappend spare_places $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        incr group
    }
}
set offset 25.0
foreach pattern {u_core.u_timing.u_nco.* u_core.u_timing.u_loop_filter.* u_core.u_timing.u_hangup.* u_core.u_host.u_registers.*} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "eco: no cell matches $pattern" }
    set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
    set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
    foreach {dx dy} [list -$offset 0 $offset 0 0 -$offset 0 $offset] {
        lappend spare_places $group [expr {$x + $dx}] [expr {$y + $dy}]
        incr group
    }
}
set spare_count 0
foreach {group x y} $spare_places {
    set tie_nets {}
    foreach index {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie$index]
        set net [odb::dbNet_create $block spare_${group}_low$index]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        incr spare_count
    }
    set tied 0
    set index 0
    foreach kind $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] spare_${group}_[string map {_1 ""} $kind]_$index]
        incr index
        incr spare_count
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            $pin connect [lindex $tie_nets [expr {$tied / 8}]]
            incr tied
        }
    }
}
puts "eco: added $spare_count spare cells in [expr {[llength $spare_places] / 3}] groups"
global_connect
write_db $eco/change/1_netlist.odb

# Place each new cell at the middle of the cells that it connects to
# Spare cells take their group's place; chains of new cells settle over a few passes.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
set spare_target {}
foreach {group x y} $spare_places { dict set spare_target $group [list $x $y] }
foreach pass {1 2 3 4} {
    foreach inst $new_cells {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            lassign [dict get $spare_target $group] x y
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                lassign [$other_inst getLocation] other_x other_y
                incr sum_x $other_x
                incr sum_y $other_y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Place the new logic around the start's cells, which are locked meanwhile
# From the middle points alone the changed cones spread over 100 um and more, and slow setup read
# -2.3 ns at placement; the timing-driven placer brought it to +0.24 ns (run r26). The spare cells
# stay at their groups' places until they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {([dict exists $start_cells [$inst getName]] || [string match spare_* [$inst getName]])
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
global_placement -skip_initial_place -density 0.75 -timing_driven
foreach inst $locked {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# Clock the new registers from leaf buffers of their own
# Each new register comes with the leaf of a register on the same clock, which put all 28 on one leaf
# buffer (34 sinks against the fanout limit of 8), and the leaves near them are full. Groups of up to
# seven, by place, get a new leaf buffer on the nearest branch of the same tree that has room, so that
# their clock arrives as the leaves beside them do.
set leaf_limit 8
set group_size 7
set new_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match spare_* $name] || ![[$inst getMaster] isSequential]} continue
    if {![regexp {^clknet_leaf_\d+_(_.*)$} [[[$inst findITerm CLK] getNet] getName] -> root]} continue
    dict lappend new_registers $root $inst
}
set clock_buffers 0
dict for {root registers} $new_registers {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $registers]
    for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
        set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]

        # Find the nearest branch that drives leaves of this tree and has room
        set best NULL
        foreach net [$block getNets] {
            if {![string match clknet_*_$root [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
            if {[llength [$net getITerms]] - 1 >= $leaf_limit} continue
            set leaf_master ""
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal] && [string match clkbuf_leaf_* [[$pin getInst] getName]]} {
                    set leaf_master [[[$pin getInst] getMaster] getName]
                }
            }
            if {$leaf_master eq ""} continue
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} continue
                lassign [[$pin getInst] getLocation] branch_x branch_y
                set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                    set best_master $leaf_master
                }
            }
        }
        if {$best eq "NULL"} { error "eco: no branch of the clock tree $root has room for a leaf" }

        # Add the leaf buffer and move the group onto it
        set buffer [odb::dbInst_create $block [$db findMaster $best_master] eco_clkbuf_${clock_buffers}_$root]
        set leaf [odb::dbNet_create $block eco_clknet_${clock_buffers}_$root]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach inst $group {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $leaf
        }
        puts "eco: [llength $group] new registers clocked from [$buffer getName] on [$best getName],\
            [ord::dbu_to_microns $best_distance] um from its driver"
        incr clock_buffers
    }
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Keep the fillers' places for the finishing stage, and the names of the start's cells for the repair
set handle [open $eco/change/fillers.txt w]
foreach filler $fillers { puts $handle $filler }
close $handle
set handle [open $eco/change/start_cells.txt w]
foreach name [dict keys $start_cells] { puts $handle $name }
close $handle
write_db $eco/change/2_place.odb

# Rip up the wires of every net whose pins changed
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $reports/change_drc.rpt -droute_end_iter $route_iterations {*}$route_options
eco_route_trunk $block $trunk_start $reports/change_drc.rpt $trunk_route_rounds
set violations 0
if {[file exists $reports/change_drc.rpt]} {
    set drc [open $reports/change_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
check_antennas -report_file $reports/antenna.rpt
write_db $eco/change/3_route.odb

# Report the change
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { lappend new_cells $inst }
}
set handle [open $reports/change.rpt w]
puts $handle "cells_added [llength $new_cells]"
puts $handle "cells_removed [llength $removed]"
puts $handle "spare_cells $spare_count"
puts $handle "clock_buffers $clock_buffers"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "drc_violations $violations"
foreach name $removed { puts $handle "removed $name" }
foreach name [lsort $touched] { puts $handle "rerouted $name" }
close $handle
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength $touched] nets rerouted, $violations violations"
