# Placement stage

source flow/settings.tcl
set stage_input $results/floorplan/$design.odb
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/place/reports
file mkdir $reports

# Snap a point in microns to the rows
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
proc on_rows {x y} {
    upvar core core site_width site_width row_height row_height dbu dbu
    set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / double($row_height)) * $row_height}]
    list $x $y
}

# Pin the root clock gates in a row at the core centre
# The trunk from the clk pad ends there, and each gate's tree spreads from the centre.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pinned {}
set index 0
foreach name $root_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "place: no root clock gate $name" }
    set x [expr {$centre_x + ($index - ([llength $root_gates] - 1) / 2.0) * $root_gate_pitch}]
    $inst setLocation {*}[on_rows $x $centre_y]
    lappend pinned $inst
    incr index
}

# Find the pad that a net reaches, directly or through buffers
proc pad_behind {net depth} {
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isPad]} { return [$pin getInst] }
    }
    if {$depth == 0} { return NULL }
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isOutputSignal] || ![string match sg13g2_buf_* [$master getName]]} continue
        set pad [pad_behind [[[$pin getInst] findITerm X] getNet] [expr {$depth - 1}]]
        if {$pad ne "NULL"} { return $pad }
    }
    return NULL
}

# Pin each forwarded-clock port register and the divider beside its pad
# The pad is found on the register's output net, and the register goes to the core edge facing it.
foreach inst [$block getInsts] {
    if {![string match $port_registers [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pad [pad_behind [[$inst findITerm Q] getNet] 4]
    if {$pad eq "NULL"} { error "place: [$inst getName] drives no pad" }
    set box [$pad getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge_x [expr {min(max($pad_x, [$core xMin] / double($dbu) + $port_register_inset), [$core xMax] / double($dbu) - $port_register_inset)}]
    set edge_y [expr {min(max($pad_y, [$core yMin] / double($dbu) + $port_register_inset), [$core yMax] / double($dbu) - $port_register_inset)}]
    $inst setLocation {*}[on_rows $edge_x $edge_y]
    lappend pinned $inst
}
puts "place: pinned [llength $pinned] root clock gates and port registers"
foreach inst $pinned { $inst setPlacementStatus FIRM }

# Keep cells off the memories' pin edges
# Every pin of a memory lies on one long edge, and the strip in front of it is left to the pin wires.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] / double($dbu)}]
        set y0 [expr {$y1 - $pin_edge_keepout}]
    } else {
        set y0 [expr {[$box yMax] / double($dbu)}]
        set y1 [expr {$y0 + $pin_edge_keepout}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_edge_density
}

# Place once for the scan order
global_placement -density $place_density -skip_io

# Stitch the scan chains by location
set chains [stitch_scan_chains $scan_chain_count 20.0]
set handle [open $results/place/scan_chains.txt w]
foreach chain $chains { puts $handle [join $chain " "] }
close $handle

# Place again, driven by timing and routes
# This placement leaves out -skip_io, which would turn both aims off.
global_placement -density $place_density -timing_driven -routability_driven -skip_initial_place

# Release the pinned cells to the legalizer
foreach inst $pinned { $inst setPlacementStatus PLACED }

# Buffer high fanout nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Drop the placement blockages before legalizing
# The legalizer takes a blockage with a density limit for a full one and would empty the memory
# channels, so the limits serve global placement only.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Line up the memories' tie cells in front of their pins
# Repairs give every tied memory pin a tie cell of its own, and they are packed in pin order into the
# strip kept free in front of the pins and held there while the rest is legalized.
set tie_rows {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set macro [[lindex $loads 0] getInst]
    set macro_box [$macro getBBox]
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    set halo [expr {round($macro_halo * $dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set y [expr {[$macro_box yMin] - $halo - $row_height}]
        set y [expr {[$core yMin] + int(floor(($y - [$core yMin]) / double($row_height))) * $row_height}]
        set step -$row_height
    } else {
        set y [expr {[$macro_box yMax] + $halo}]
        set y [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / double($row_height))) * $row_height}]
        set step $row_height
    }
    dict lappend tie_rows [list [$macro getName] $y $step [$macro_box xMin] [$macro_box xMax]] [list $pin_x $inst]
}
set row_orients {}
foreach row [$block getRows] { dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient] }
set tie_cells {}
dict for {key ties} $tie_rows {
    lassign $key name y step x_min x_max
    set next $x_min
    foreach tie [lsort -integer -index 0 $ties] {
        lassign $tie pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {max($next, $pin_x - $width / 2)}]
        if {$x + $width > $x_max} {
            set y [expr {$y + $step}]
            set x $x_min
        }
        set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
        if {![dict exists $row_orients $y]} { error "place: no row at [expr {$y / double($dbu)}] for [$inst getName]" }
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend tie_cells $inst
        set next [expr {$x + $width}]
    }
}
puts "place: lined up [llength $tie_cells] memory tie cells"

# Legalize
detailed_placement
foreach inst $tie_cells { $inst setPlacementStatus PLACED }

# Hold the root clock gates and port registers where they are
# The tree builder and later repairs move cells for shorter wires, and these places are part of the clock plan.
foreach inst $pinned { $inst setPlacementStatus FIRM }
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
