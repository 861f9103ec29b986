# Route the changed nets of the metal-only change, every other wire held
#
# A scratch database is read from the change's DEF. Each net that keeps its wiring becomes a special net whose
# shapes are special wires, so that the router treats it as fixed metal and neither moves nor reroutes it. The
# changed nets without wire are routed on Metal1 to the change's top layer alone. A net that only gained pins
# keeps its wire, and each new pin becomes a branch: a net of its own in this database, from the pin to a pin
# placed on the nearest wire of the net on Metal2 or above, where the held wire is cut open for it. The wiring
# is written out, step by step, for the splice into the change's own database. This database is never the
# release's.

source flow/settings.tcl
set out $::env(METAL_RESULTS)
set reports $out/change/reports
file mkdir $reports
set top_layer $::env(METAL_TOP_LAYER)

# Read the layout views and the change's DEF, as the design's setup reads them
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $out/change/1_connect.def
set_thread_count $threads
set block [ord::get_db_block]

# The nets that the change rewired, and the new pins of those that keep their wire, as its first step listed them
set handle [open $out/change/changed_nets.txt]
set changed [lsort [split [string trim [read $handle]] \n]]
close $handle
set handle [open $out/change/branch_pins.txt]
set branch_pins [split [string trim [read $handle]] \n]
close $handle
set branch_pins [lsearch -all -inline -not -exact $branch_pins ""]

# Place each branch's end on the nearest wire segment of its net, on Metal2 to the top layer
# The end is a pin on the segment's centre line, long enough for the layer's minimum area. The held wire is
# cut open in a window a spacing longer than the pin at each side, and the parts left at each side are also
# of minimum area at least. No other shape of the net may lie in the window.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set ends {}
set windows {}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}]
}
foreach entry $branch_pins {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    if {$net eq "NULL" || $pin eq "NULL" || [$net getWire] eq "NULL"} {
        error "metal: branch $entry has no net, pin or wire"
    }
    # The pin's middle, on a 10 nm grid so that the end and its window stay on the manufacturing grid
    lassign [$pin getAvgXY] ok px py
    set px [expr {$px / 10 * 10}]
    set py [expr {$py / 10 * 10}]
    # The net's shapes: each segment with its layer, and each via with the layers it joins
    set segments {}
    set vias {}
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
        } else {
            lappend segments [list [[$shape getTechLayer] getName] $box]
        }
    }
    set candidates {}
    foreach segment $segments {
        lassign $segment layer_name box
        set layer [$tech findLayer $layer_name]
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > $top_level} continue
        lassign $box x1 y1 x2 y2
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set length [expr {max($width, int(ceil(double([$layer getArea]) / $width / 10.0) * 10))}]
        set half [expr {$length / 2 + [$layer getSpacing] + 50}]
        set margin [expr {$half + $length + 50}]
        if {$x2 - $x1 >= $y2 - $y1} {
            if {$x2 - $x1 < 2 * $margin} continue
            set ex [expr {min(max($px, $x1 + $margin), $x2 - $margin)}]
            set ey [expr {($y1 + $y2) / 2}]
            set window [list [expr {$ex - $half}] $y1 [expr {$ex + $half}] $y2]
            set pin_box [list [expr {$ex - $length / 2}] $y1 [expr {$ex + $length / 2}] $y2]
        } else {
            if {$y2 - $y1 < 2 * $margin} continue
            set ex [expr {($x1 + $x2) / 2}]
            set ey [expr {min(max($py, $y1 + $margin), $y2 - $margin)}]
            set window [list $x1 [expr {$ey - $half}] $x2 [expr {$ey + $half}]]
            set pin_box [list $x1 [expr {$ey - $length / 2}] $x2 [expr {$ey + $length / 2}]]
        }
        lappend candidates [list [expr {abs($px - $ex) + abs($py - $ey)}] $layer_name $ex $ey $window $pin_box $segment]
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance layer_name ex ey window pin_box own
        set free 1
        foreach segment $segments {
            if {$segment ne $own && [lindex $segment 0] eq $layer_name && [overlaps [lindex $segment 1] $window]} { set free 0 }
        }
        foreach via $vias {
            lassign $via bottom top box
            if {($bottom eq $layer_name || $top eq $layer_name) && [overlaps $box $window]} { set free 0 }
        }
        if {$free} {
            set best $candidate
            break
        }
    }
    if {$best eq ""} { error "metal: net $net_name has no free segment on Metal2 to $top_layer for a branch" }
    lassign $best distance layer_name ex ey window pin_box
    lappend ends [list $net_name $inst_name $pin_name $layer_name $pin_box]
    dict lappend windows $net_name [list $layer_name $window]
    puts "metal: branch from $inst_name/$pin_name to $net_name on $layer_name at [ord::dbu_to_microns $ex]\
        [ord::dbu_to_microns $ey] um, [ord::dbu_to_microns $distance] um away"
}

# The window of the net's on a layer that a box overlaps, if any
proc in_window {windows layer_name box} {
    foreach entry $windows {
        lassign $entry name window
        if {$name eq $layer_name && [overlaps $box $window]} { return $window }
    }
    return ""
}

# Hold every routed net: its wire becomes special boxes, segment by segment and via by via
set held 0
set boxes 0
set cut 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set name [$net getName]
    set branched [dict exists $windows $name]
    if {$wire eq "NULL"} {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [lsearch -exact -sorted $changed $name] < 0} {
            error "metal: net $name has $pins pins, no wire, and is not one that the change rewired"
        }
        continue
    }
    if {!$branched && [lsearch -exact -sorted $changed $name] >= 0} {
        error "metal: the changed net $name still has a wire, and no branch"
    }
    set net_windows [expr {$branched ? [dict get $windows $name] : {}}]
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$branched} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach layer_name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                    if {[in_window $net_windows $layer_name $box] ne ""} {
                        error "metal: a via of $name lies in a branch's window"
                    }
                }
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set hit [expr {$branched ? [in_window $net_windows [$layer getName] [list $x1 $y1 $x2 $y2]] : ""}]
            if {$hit eq ""} {
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            } else {
                # Keep the parts of the segment outside the window
                lassign $hit wx1 wy1 wx2 wy2
                incr cut
                if {$x2 - $x1 >= $y2 - $y1} {
                    odb::dbSBox_create $special $layer $x1 $y1 $wx1 $y2 NONE
                    odb::dbSBox_create $special $layer $wx2 $y1 $x2 $y2 NONE
                } else {
                    odb::dbSBox_create $special $layer $x1 $y1 $x2 $wy1 NONE
                    odb::dbSBox_create $special $layer $x1 $wy2 $x2 $y2 NONE
                }
            }
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# Make each branch a net of its own: the new pin, and a pin on the held wire's centre line in its window
set branch_nets {}
set count 0
foreach end $ends {
    lassign $end net_name inst_name pin_name layer_name pin_box
    set branch [odb::dbNet_create $block metal_branch_$count]
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    $pin disconnect
    $pin connect $branch
    set term [odb::dbBTerm_create $branch metal_branch_$count]
    $term setIoType INOUT
    set place [odb::dbBPin_create $term]
    odb::dbBox_create $place [$tech findLayer $layer_name] {*}$pin_box
    $place setPlacementStatus PLACED
    lappend branch_nets [list metal_branch_$count $net_name]
    incr count
}
puts "metal: $held nets held as $boxes special boxes, $cut cut open for [llength $branch_nets] branches,\
    [llength $changed] changed nets"

# Route the changed nets below the top layer that the change may use
set_routing_layers -signal Metal2-$top_layer
global_route -congestion_report_file $reports/hold_congestion.rpt -allow_congestion
detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter $route_iterations -bottom_routing_layer Metal1 \
    -top_routing_layer $top_layer {*}$route_options
# The scratch database is not saved: the router's patches of odd size, held as special boxes, can't be written
# back. What it gives is the changed nets' wiring below and the router's report.


# Write each changed net's wiring as the steps that build it again
set steps [open $out/change/changed_wires.tcl w]
puts $steps "# Written by metal/hold.tcl: the changed nets' wiring, routed with every other wire held"
set decode [odb::dbWireDecoder]
set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net isSpecial]} continue
    lappend routed [list $name net $name]
}
foreach entry $branch_nets {
    lassign $entry branch name
    lappend routed [list $branch branch $name]
}
foreach entry $routed {
    lassign $entry wire_net kind name
    set net [$block findNet $wire_net]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1} { error "metal: the changed net $wire_net was not routed" }
        continue
    }
    puts $steps "$kind [list $name]"
    $decode begin $wire
    while {1} {
        set op [$decode next]
        switch -- $op {
            0 { puts $steps "path [[$decode getLayer] getName] [$decode getWireType]" }
            1 {
                if {$kind eq "branch"} { error "metal: branch $wire_net has a junction, which an appended wire can't keep" }
                puts $steps "junction [$decode getJunctionValue] [[$decode getLayer] getName] [$decode getWireType]" }
            2 { puts $steps "short [$decode getJunctionValue] [[$decode getLayer] getName] [$decode getWireType]" }
            3 { puts $steps "virtual [$decode getJunctionValue] [[$decode getLayer] getName] [$decode getWireType]" }
            4 { puts $steps "point [$decode getPoint]" }
            5 { puts $steps "point [$decode getPoint_ext]" }
            6 { puts $steps "via [[$decode getVia] getName]" }
            7 { puts $steps "techvia [[$decode getTechVia] getName]" }
            8 { puts $steps "rect [$decode getRect]" }
            9 {
                if {$kind eq "branch"} { error "metal: branch $wire_net has a pin step" }
                puts $steps [list iterm [[[$decode getITerm] getInst] getName] [[[$decode getITerm] getMTerm] getName]]
            }
            10 {
                if {$kind eq "branch"} { error "metal: branch $wire_net has a pin step" }
                puts $steps [list bterm [[$decode getBTerm] getName]]
            }
            11 { puts $steps "rule [[$decode getRule] getName]" }
            12 { break }
            default { error "metal: unknown wire step $op on $name" }
        }
    }
    puts $steps "end"
}
close $steps
puts "metal: wrote the changed nets' wiring to $out/change/changed_wires.tcl"
