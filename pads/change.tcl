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

# Record the start's cells
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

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
set handle [open $out/change/start_names.txt w]
foreach name [dict keys $start_cells] { puts $handle $name }
close $handle

# Add the nets whose wires cross a delay cell's site
# Those sites were fillers, which other nets' Metal1 and Metal2 wires may cross. Over a delay cell such a wire
# leaves the cell's pins no access, so that net is rerouted too. The site is taken a via's reach wider.
set reach [ord::microns_to_dbu 0.3]
set sites {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lappend sites [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}
}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bound [$wire getBBox]
    set extent [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
    set near {}
    foreach site $sites { if {[overlaps $extent $site]} { lappend near $site } }
    if {$near eq ""} continue
    $walk begin $wire
    set hit 0
    while {!$hit && [$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"Metal1" ni $layers && "Metal2" ni $layers} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach site $near { if {[overlaps $box $site]} { set hit 1; break } }
    }
    if {$hit} { lappend crossing [$net getName] }
}
set touched [concat $touched $crossing]
set handle [open $reports/crossing.rpt w]
foreach name [lsort $crossing] { puts $handle $name }
close $handle
puts "pads: [llength $crossing] nets cross a delay cell's site on Metal1 or Metal2 and are rerouted too"

# Take the wires off the nets that lost their pad pin, the chains' own nets and the crossing nets
# They are routed in a scratch database that holds every other wire (metal/hold.tcl) and spliced in
# (metal/splice.tcl), so that no other net's wire moves. Both read what is written here.
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $out/change/1_connect.odb
write_def $out/change/1_connect.def
set handle [open $out/change/changed_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
set handle [open $out/change/branch_pins.txt w]
close $handle
set handle [open $out/change/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
close $handle

# Report the change
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells [$inst getName] }
}
set handle [open $reports/change.rpt w]
puts $handle "pads_swapped [expr {[llength $output_pads] + [llength $slow_clock_pads]}]"
puts $handle "cells_added [llength $new_cells]"
puts $handle "nets_rerouted [llength $touched]"
puts $handle "nets_crossing [llength $crossing]"
foreach name [lsort $new_cells] { puts $handle "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $touched] { puts $handle "rerouted $name" }
close $handle
puts "pads: [llength $new_cells] cells added, [llength $touched] nets to reroute"
