# Output driver change on the routed layout

source flow/settings.tcl
set stage_input $::env(DRV_START)
source flow/setup.tcl
source $wire_values
source pads/chains.tcl

set out $::env(DRV_RESULTS)
set reports $out/change/reports
file mkdir $reports
set block [ord::get_db_block]

# Record the start's cells and its narrowed trunk pieces
source eco/trunk.tcl
set trunk_start [eco_narrowed_trunk $block [$block getDbUnitsPerMicron]]
set handle [open $out/change/trunk_start.txt w]
foreach piece $trunk_start { puts $handle $piece }
close $handle
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

# Open an incremental global route ahead of the edits
global_route -start_incremental

# Take the fillers out, keeping their places
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
puts "pads: took out [llength $fillers] fillers"

# Swap the pads and insert the planned chains
swap_drivers $block $output_pads $output_driver
set chains [read_chains $::env(DRV_CHAINS)]
set touched {}
set added 0
foreach pad $output_pads {
    if {![dict exists $chains $pad]} { error "pads: the plan has no chain for $pad" }
    lappend touched [[[[$block findInst $pad] findITerm c2p] getNet] getName]
    foreach cell [insert_chain $block $pad [dict get $chains $pad]] {
        lappend touched [[[$cell findITerm X] getNet] getName]
        incr added
    }
}
puts "pads: swapped [llength $output_pads] pads to $output_driver and added $added delay cells"
swap_drivers $block $slow_clock_pads $slow_clock_driver
puts "pads: swapped [llength $slow_clock_pads] pads to $slow_clock_driver"

# Legalize the chains around the start's cells, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Report how far each chain's cells lie from the core edge beside its pad
set handle [open $reports/chains.rpt w]
foreach pad $output_pads {
    lassign [chain_spot $block $pad] pin_x pin_y
    set far 0
    set index 0
    while {[set cell [$block findInst drv_[chain_name $pad]_$index]] ne "NULL"} {
        lassign [$cell getLocation] x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
        incr index
    }
    puts $handle [format "%-18s cells %2d farthest %.1f um from the core edge beside the pad" $pad $index [ord::dbu_to_microns $far]]
}
close $handle

set handle [open $out/change/fillers.txt w]
foreach filler $fillers { puts $handle $filler }
close $handle
set handle [open $out/change/start_cells.txt w]
foreach name [dict keys $start_cells] { puts $handle $name }
close $handle
write_db $out/change/1_place.odb

# Rip up the wires of the nets that lost their pad pin
foreach name $touched {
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
write_db $out/change/2_route.odb

# Report the change
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells [$inst getName] }
}
set handle [open $reports/change.rpt w]
puts $handle "pads_swapped [expr {[llength $output_pads] + [llength $slow_clock_pads]}]"
puts $handle "cells_added [llength $new_cells]"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "drc_violations $violations"
foreach name [lsort $new_cells] { puts $handle "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $touched] { puts $handle "rerouted $name" }
close $handle
puts "pads: [llength $new_cells] cells added, [llength $touched] nets rerouted, $violations violations"
