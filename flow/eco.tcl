# Engineering change stage

source flow/settings.tcl
set stage_input $results/route/$design.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set reports $results/eco/reports
file mkdir $reports

# Time the routed design on extracted wires, in func and in scan shift at the fast corner
# The chains are stitched by placement, and no earlier stage times their hops for hold.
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
write_spef $results/eco/${design}_before.spef
read_spef $results/eco/${design}_before.spef
set handle [open $reports/eco_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "before $corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "before $corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}

# Record each net's pins, with their cells and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend entry "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair slew and capacitance, then setup, then hold
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
set_mode shift
repair_timing -hold -hold_margin $hold_margin
puts "eco: shift hold after repair [format %.3f [worst_slack -min]]"
set_mode func

# Legalize new and resized cells around the others, which are locked meanwhile
set locked {}
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr free
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: $free new or resized cells free to move in legalizing"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Drop the placement blockages
# They keep cells off the clock trunk up to this last legalization, and the filler placement leaves the
# rows under them empty.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Rip up the wires of every net whose pins changed or moved
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: ripped up $touched nets of [dict size $after]"
global_route -end_incremental

# Route the changes
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations {*}$route_options
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set drc [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "eco: detailed route violations $violations"
check_antennas -report_file $reports/antenna.rpt

# Write the changed design
write_db $results/eco/$design.odb
write_def $results/eco/$design.def

# Report on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco/$design.spef
read_spef $results/eco/$design.spef
foreach corner {slow fast} {
    puts $handle "after $corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "after $corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
}
puts $handle "touched_nets $touched"
puts $handle "drc_violations $violations"
close $handle
