# Functional change on release 1.5's routed layout

source flow/settings.tcl
set stage_input $::env(SETTLE_START)
source flow/setup.tcl
source $wire_values

set eco $::env(SETTLE_RESULTS)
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
source fix/trunk.tcl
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
puts "settle: took out [llength $fillers] fillers"

# Apply the netlist change
# The generated list calls these four, and keeps the nets that lost a load for the sweep below.
set dropped_nets {}
proc eco_cell {name master} {
    odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "settle: the layout has a net $name already" }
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
# A removed scan flop is taken out of its chain: the next flop's scan input, or the scan output pad, found
# through the buffers and inverters of the flop's output, takes the removed flop's own scan input net. The
# paths of the chain keep an even count of inverters, so the shifted data keeps its polarity.
proc scan_stops {net seen} {
    set stops {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]])} {
            lappend stops $load
            continue
        }
        if {$pin ne "A" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[dict exists $seen [[$output getNet] getName]]} continue
            dict set seen [[$output getNet] getName] 1
            lappend stops {*}[scan_stops [$output getNet] $seen]
        }
    }
    return $stops
}
set bypassed 0
proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        set stops [scan_stops [[$inst findITerm Q] getNet] {}]
        if {[llength $stops] != 1} { error "settle: removed scan flop $inst_name reaches [llength $stops] scan inputs" }
        set stop [lindex $stops 0]
        lappend ::dropped_nets [[$stop getNet] getName]
        $stop disconnect
        $stop connect [$scan_in getNet]
        incr ::bypassed
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend ::dropped_nets [[$pin getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
}
source $eco/netlist/change.tcl
puts "settle: took $bypassed removed scan flops out of their chains"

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
puts "settle: removed [llength $removed] cells that drive nothing now"

# Keep the new logic off the port registers' outputs
# The copied cones read the forwarded outputs' port registers straight from the nets that start the delay
# chains to the pads, and their loads moved dec_clk's launch 0.2 ns later at the slow corner. Each such net
# hands its new loads to a buffer, which stays at its driver through global placement.
set isolators {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver NULL
    set new_loads {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal]} {
            set driver $inst
        } elseif {![dict exists $start_cells [$inst getName]]} {
            lappend new_loads $pin
        }
    }
    if {$driver eq "NULL" || [llength $new_loads] == 0} continue
    if {![string match u_core.u_detector.u_forward.* [$driver getName]] || ![[$driver getMaster] isSequential]} continue
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] settle_isolate_[llength $isolators]]
    set branch [odb::dbNet_create $block settle_isolated_[llength $isolators]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach pin $new_loads {
        $pin disconnect
        $pin connect $branch
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus LOCKED
    lappend isolators $buffer
    puts "settle: [llength $new_loads] new loads of [$net getName] moved behind [$buffer getName]"
}

global_connect
write_db $eco/change/1_netlist.odb

# Place each new cell at the middle of the cells that it connects to
# Chains of new cells settle over a few passes.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
foreach pass {1 2 3 4} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "LOCKED"} continue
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
# -2.3 ns at placement in release 1.2's change, and the timing-driven placer brought it to +0.24 ns.
# Keep the new cells from under the clock trunk
# New cells in the fillers' sites under the trunk took the router's room beside it, and it narrowed the
# trunk's wire there to the default width, in places that rerouting the trunk only moved. Placement
# blockages over the trunk's wires, 2 um wider at each side, hold the new cells off until they are legal.
set trunk_blockages {}
set trunk_margin [ord::microns_to_dbu 2.0]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        lappend trunk_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $trunk_margin}] \
            [expr {[$shape yMin] - $trunk_margin}] [expr {[$shape xMax] + $trunk_margin}] [expr {[$shape yMax] + $trunk_margin}]]
    }
}
puts "settle: [llength $trunk_blockages] placement blockages over the clock trunk"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
global_placement -skip_initial_place -density 0.75 -timing_driven

# Clock the new registers from leaf buffers of their own
# Each new register comes with the leaf of a register on the same clock, which put all 28 of release 1.2 on one leaf
# buffer (34 sinks against the fanout limit of 8), and the leaves near them are full. Groups of up to
# seven, by place, get a new leaf buffer on the nearest branch of the same tree that has room, so that
# their clock arrives as the leaves beside them do.
set leaf_limit 8
set group_size 7
set new_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || ![[$inst getMaster] isSequential]} continue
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
        if {$best eq "NULL"} { error "settle: no branch of the clock tree $root has room for a leaf" }

        # Add the leaf buffer and move the group onto it
        set buffer [odb::dbInst_create $block [$db findMaster $best_master] settle_clkbuf_${clock_buffers}_$root]
        set leaf [odb::dbNet_create $block settle_clknet_${clock_buffers}_$root]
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
        puts "settle: [llength $group] new registers clocked from [$buffer getName] on [$best getName],\
            [ord::dbu_to_microns $best_distance] um from its driver"
        incr clock_buffers
    }
}

foreach inst $isolators { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $trunk_blockages { odb::dbBlockage_destroy $blockage }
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
fix_route_trunk $block $trunk_start $reports/change_drc.rpt $trunk_route_rounds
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
puts $handle "clock_buffers $clock_buffers"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "drc_violations $violations"
foreach name $removed { puts $handle "removed $name" }
foreach name [lsort $touched] { puts $handle "rerouted $name" }
close $handle
puts "settle: [llength $new_cells] cells added, [llength $removed] removed, [llength $touched] nets rerouted, $violations violations"
