# Timing repair of the changed layout

source flow/settings.tcl
set eco $::env(ECO_RESULTS)
set stage_input $eco/change/3_route.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set reports $eco/repair/reports
file mkdir $reports

# Time the changed design on extracted wires, in func and in scan shift at the fast corner
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco/repair/${design}_before.spef
read_spef $eco/repair/${design}_before.spef
set handle [open $reports/repair_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "before $corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "before $corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/before_hold.rpt

# Keep the start's cells as they are
# Repair may size and buffer the new cells and put buffers on any net, but no cell of the start is sized,
# moved or removed.
set start_cells {}
set handle_start [open $eco/change/start_cells.txt]
foreach name [split [string trim [read $handle_start]] "\n"] { dict set start_cells $name 1 }
close $handle_start
set kept 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept cells of the start kept as they are"

# Record each net's pins, with their cells and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend entry "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set before [net_pins $block]
set cells_before {}
set places_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}

# Lock the start's cells through the repair
# The repair legalizes its own buffers and sizes as it goes, and moved a start cell by a site even with
# cell moves turned off, unless the cell is locked.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair slew and capacitance, then setup, then hold
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
# Options of the tool at hand keep the start's cells in place; the last gasp would change the clock tree.
set repair_options [expr {[info exists ::env(FLOW_REPAIR_OPTIONS)] ? $::env(FLOW_REPAIR_OPTIONS) : ""}]
# Settings of the tool at hand for how much area a gain in slack may cost
if {[info exists ::env(FLOW_REPAIR_SETUP)] && $::env(FLOW_REPAIR_SETUP) ne ""} { eval $::env(FLOW_REPAIR_SETUP) }
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
set_mode shift
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
puts "eco: shift hold after repair [format %.3f [worst_slack -min]]"
set_mode func

# Legalize new and resized cells around the start's, which are still locked
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
check_placement -verbose

# Stop if repair moved or resized a cell of the start
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $cells_before $name] ne [[$inst getMaster] getName] || [dict get $places_before $name] ne [$inst getLocation]} {
        error "eco: repair moved or resized $name of the start"
    }
}

# Rip up the wires of every net whose pins changed or moved
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Route the changes
detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter $route_iterations {*}$route_options
source eco/trunk.tcl
set trunk_handle [open $eco/change/trunk_start.txt]
set trunk_start [split [string trim [read $trunk_handle]] "\n"]
close $trunk_handle
eco_route_trunk $block $trunk_start $reports/repair_drc.rpt $trunk_route_rounds
set violations 0
if {[file exists $reports/repair_drc.rpt]} {
    set drc [open $reports/repair_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
check_antennas -report_file $reports/antenna.rpt
write_db $eco/repair/$design.odb

# Report on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco/repair/$design.spef
read_spef $eco/repair/$design.spef
foreach corner {slow fast} {
    puts $handle "after $corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "after $corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts $handle "repair_cells_added $added"
puts $handle "repair_cells_resized $resized"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "drc_violations $violations"
close $handle
set handle [open $reports/rerouted.txt w]
foreach name [lsort $touched] { puts $handle $name }
close $handle
