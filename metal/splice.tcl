# Splice the changed nets' wiring into the change's database
#
# The wiring comes from the scratch route with every other wire held (metal/hold.tcl), as the steps that build
# it. Nothing else in the database is touched: no cell, no other wire, no fill.

source flow/settings.tcl
set out $::env(METAL_RESULTS)
set stage_input $out/change/1_connect.odb
source flow/setup.tcl

set reports $out/change/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc layer_of {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "metal: no layer $name" }
    return $layer
}

# Build each changed net's wire again, step by step, and append each branch to its net's wire
set handle [open $out/change/changed_wires.tcl]
set lines [split [read $handle] \n]
close $handle
set encode [odb::dbWireEncoder]
set spliced {}
set branched {}
set layers {}
set open 0
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [lassign $line step]
    switch -- $step {
        net {
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} { error "metal: no net [lindex $words 0]" }
            if {[$net getWire] ne "NULL"} { error "metal: [$net getName] already has a wire" }
            $encode begin [odb::dbWire_create $net]
            set open 1
            lappend spliced [$net getName]
        }
        branch {
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} { error "metal: no net [lindex $words 0]" }
            if {[$net getWire] eq "NULL"} { error "metal: [$net getName] has no wire to take a branch" }
            $encode append [$net getWire]
            set open 1
            lappend branched [$net getName]
        }
        path {
            lassign $words layer type
            $encode newPath [layer_of $tech $layer] $type
            dict set layers $layer 1
        }
        junction {
            lassign $words id layer type
            $encode newPath $id $type
            dict set layers $layer 1
        }
        short - virtual { error "metal: unexpected wire step $step on [$net getName]" }
        point {
            $encode addPoint {*}$words
        }
        techvia {
            set via [$tech findVia [lindex $words 0]]
            if {$via eq "NULL"} { error "metal: no via [lindex $words 0]" }
            $encode addTechVia $via
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        }
        via { error "metal: the router made a via of its own, [lindex $words 0], which the splice does not carry" }
        rect { $encode addRect {*}$words }
        iterm {
            lassign $words inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
            $encode addITerm [$inst findITerm $pin_name]
        }
        bterm { $encode addBTerm [$block findBTerm [lindex $words 0]] }
        end {
            $encode end
            set open 0
        }
        default { error "metal: unknown wire step $step" }
    }
}
if {$open} { error "metal: the wiring file ends inside a net" }

# Every changed net with two pins or more has its wire again
set handle [open $out/change/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach name $changed {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { error "metal: the changed net $name has no wire" }
}

# Repeat the start's cells: none may be added, removed, moved or resized
set handle [open $out/change/start_cells.txt]
set start {}
foreach line [split [string trim [read $handle]] \n] {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $handle
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $place} { incr differ }
}
if {$differ || [dict size $start] != [llength [$block getInsts]]} {
    error "metal: $differ cells differ from the start's, or their count does"
}

check_antennas -report_file $reports/antenna.rpt
write_db $out/change/2_route.odb

# Report the splice
set violations 0
if {[file exists $reports/hold_drc.rpt]} {
    set drc [open $reports/hold_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
set via_layers [lsort [dict keys $layers]]
set handle [open $reports/splice.rpt w]
puts $handle "nets_spliced [llength $spliced]"
puts $handle "branches_spliced [llength $branched] on [llength [lsort -unique $branched]] nets"
puts $handle "drc_violations $violations"
puts $handle "layers [join [lsort $via_layers] ,]"
close $handle
puts "metal: [llength $spliced] nets spliced, [llength $branched] branches, $violations router violations,\
    layers [join $via_layers ,]"
