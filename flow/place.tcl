# Placement stage

source flow/settings.tcl
set stage_input $results/floorplan/$design.odb
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/place/reports
file mkdir $reports

# Place once for the scan order
global_placement -density $place_density -skip_io

# Stitch the scan chains by location
set chains [stitch_scan_chains $scan_chain_count 20.0]
set handle [open $results/place/scan_chains.txt w]
foreach chain $chains { puts $handle [join $chain " "] }
close $handle

# Place again, driven by timing
global_placement -density $place_density -skip_io -timing_driven -skip_initial_place

# Buffer high fanout nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Check the constraints
# An endpoint or port without a constraint, a register without a clock or a loop stops the flow. The
# forwarded clock's port is the source of its own clock and needs no delay.
check_setup -verbose > $reports/check_setup.rpt
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set handle [open $reports/check_setup.rpt]
set findings {}
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name] || $name in $clock_sources} continue
    lappend findings $name
}
close $handle
if {[llength $findings]} { error "place: unconstrained in check_setup: [join $findings {, }]" }

# Check the memories
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { error "place: [$inst getName] is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "place: [$inst getName] is not fixed" }
}

# Check the supplies
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} { error "place: [$inst getName]/[[$pin getMTerm] getName] has no supply" }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report
report_design_area
report_worst_slack -max > $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt

# Write the placed design
write_db $results/place/$design.odb
write_def $results/place/$design.def
write_verilog $results/place/$design.v
