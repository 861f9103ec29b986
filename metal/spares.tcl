# Metal-only change from the spare cells

source flow/settings.tcl
set stage_input $::env(METAL_START)
source flow/setup.tcl
source $wire_values

set out $::env(METAL_RESULTS)
set reports $out/change/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Record each net's pins, and each cell's master and place
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach pin [$net getITerms] {
            lappend entry "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [net_pins $block]
set cells_before [cell_places $block]

# The new logic, one spare cell a line: its name, the spare kind, the area it is taken from, and its inputs
# An input names a net of the start or the output of an earlier line. The done flip-flop's output net keeps
# the register's name.
set logic {
    fl_low_a     nor2   hangup    {A eco_net_3244 B _22031_}
    fl_level     inv    hangup    {A eco_net_3266}
    fl_low_b     nor2   hangup    {A _22024_ B fl_level}
    fl_not_hit   nand2  hangup    {A fl_low_a B fl_low_b}
    fl_hit       inv    hangup    {A fl_not_hit}
    fl_next      mux2   hangup    {A0 u_core.u_timing.u_hangup.false_lock A1 fl_hit S _00942_}
    fl_not_next  inv    hangup    {A fl_next}
    fl_d         nor2   hangup    {A eco_net_796 B fl_not_next}
    dn_low       nor2   hangup    {A net1776 B _00089_}
    dn_high      inv    hangup    {A dn_low}
    dn_ready     nor2   hangup    {A dn_high B _00928_}
    dn_not_set   nand2  hangup    {A dn_ready B _00938_}
    dn_set       inv    hangup    {A dn_not_set}
    dn_hold      nor2   hangup    {A dn_set B u_core.u_timing.u_hangup.done}
    dn_d         nor2   hangup    {A eco_net_796 B dn_hold}
    u_core.u_timing.u_hangup.done dfrbpq hangup {D dn_d RESET_B net10276 CLK eco_clknet_3__00494_}
    rw_not_pick  nand2  registers {A _21669_ B u_core.u_timing.u_hangup.done}
    rw_pick      nor2   registers {A rw_not_pick B _21703_}
    rw_not_d     nor2   registers {A _21798_ B rw_pick}
    rw_d         inv    registers {A rw_not_d}
}

# The start's register inputs that take the new logic
set rewires {
    u_core.u_timing.u_hangup.false_lock$_DFFE_PN0P_  D fl_d
    {u_core.u_host.u_registers.read_word\[5\]$_DFFE_PN0P_} D rw_d
}

# Find each area's middle from the cells of its unit
set areas {hangup u_core.u_timing.u_hangup.* registers u_core.u_host.u_registers.*}
set middles {}
foreach {area pattern} $areas {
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
    if {$count == 0} { error "metal: no cell matches $pattern" }
    dict set middles $area [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Spares that the change leaves alone, with the reason
# With every other wire held, a spare whose pin lies under another net's wire can't be reached.
set avoid {
    spare_24_inv_0 {its output pin lies under the Metal2 wire of clock leaf net clknet_leaf_68__00494_ at x 1006.56 um,
        and the router, holding that wire, left a short on it (run r34)}
    spare_24_inv_1 {its output pin lies under the Metal2 jog of net _12497_ at y 885.78 um, and the router, holding
        that wire, left a spacing fault beside it (run r34)}
}

# List the free spares of each kind: every input still on a tie net and the output unconnected
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
    if {[dict exists $avoid [$inst getName]]} continue
    set unused 1
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal]} {
            if {$net ne "NULL"} { set unused 0 }
        } elseif {[$pin isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} { set unused 0 }
        }
    }
    if {$unused} { dict lappend free $kind $inst }
}
dict for {kind insts} $free { puts "metal: [llength $insts] free spare $kind cells" }

# Take the nearest free spare of each line's kind, and give it an output net
set used {}
set outputs {}
foreach {name kind area inputs} $logic {
    lassign [dict get $middles $area] x y
    set best NULL
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "metal: no free spare $kind left for $name" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    set net_name [expr {$kind eq "dfrbpq" ? $name : "metal_$name"}]
    set net [odb::dbNet_create $block $net_name]
    foreach pin [$best getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    dict set outputs $name $net
    dict set used $name [list $best $kind $area [ord::dbu_to_microns $best_distance]]
}

# Take each spare's inputs off its tie net and onto the new logic
proc find_net {block outputs name} {
    if {[dict exists $outputs $name]} { return [dict get $outputs $name] }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    return $net
}
foreach {name kind area inputs} $logic {
    set inst [lindex [dict get $used $name] 0]
    foreach {pin_name source} $inputs {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} { error "metal: [$inst getName] has no pin $pin_name" }
        $pin disconnect
        $pin connect [find_net $block $outputs $source]
    }
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [string match spare_*_low* [[$pin getNet] getName]]} {
            error "metal: [$inst getName]/[[$pin getMTerm] getName] is still tied"
        }
    }
}

# Move the start's register inputs onto the new logic
foreach {inst_name pin_name source} $rewires {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
    set pin [$inst findITerm $pin_name]
    $pin disconnect
    $pin connect [dict get $outputs $source]
}

# Find every net whose pins changed
# A routed net that only gained pins keeps its wire, and each new pin gets a branch to it. Every other
# changed net, new, or with a pin lost, is routed anew.
set after [net_pins $block]
set touched {}
set branches {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
    set net [$block findNet $name]
    set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set lost [lmap pin $old_pins { expr {$pin in $pins ? [continue] : $pin} }]
    if {[$net getWire] ne "NULL" && [llength $old_pins] > 0 && [llength $lost] == 0} {
        foreach pin [$net getITerms] {
            set entry "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {$entry ni $old_pins} {
                lappend branches [list $name [[$pin getInst] getName] [[$pin getMTerm] getName]]
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched [lsort $touched]

# Save the change, unrouted, with the list of its nets and the start's cells
# The changed nets are routed in a scratch database (metal/hold.tcl) and spliced in (metal/splice.tcl).
write_db $out/change/1_connect.odb
write_def $out/change/1_connect.def
set handle [open $out/change/changed_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $out/change/branch_pins.txt w]
puts $handle [join $branches \n]
close $handle
puts "metal: [llength $touched] changed nets, [llength $branches] new pins on nets that keep their wire"
set handle [open $out/change/start_cells.txt w]
dict for {name place} $cells_before { puts $handle [list $name {*}$place] }
close $handle

# Count what moved: no cell may be added, removed, moved or resized
set cells_after [cell_places $block]
set added 0
set removed 0
set changed 0
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "metal: added $name $place"
        incr added
    } elseif {[dict get $cells_before $name] ne $place} {
        puts "metal: moved or resized $name [dict get $cells_before $name] to $place"
        incr changed
    }
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "metal: removed $name $place"
        incr removed
    }
}

# Report the change
set handle [open $reports/metal.rpt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_moved_or_resized $changed"
puts $handle "spares_used [dict size $used]"
puts $handle "nets_rerouted [llength $touched]"
dict for {name entry} $used {
    lassign $entry inst kind area distance
    lassign [$inst getLocation] x y
    puts $handle "spare $name [$inst getName] $kind $area [format %.1f $distance] um from the middle, at\
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
foreach name [lsort $touched] { puts $handle "rerouted $name" }
close $handle
puts "metal: $added cells added, $removed removed, $changed moved or resized, [dict size $used] spares used,\
    [llength $touched] nets to route"
if {$added || $removed || $changed} {
    file rename -force $out/change/1_connect.odb $out/change/1_connect_rejected.odb
    error "metal: the change added, removed, moved or resized a cell"
}
