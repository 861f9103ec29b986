# Pad ring

# Pad supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Find a pad by its port, or a supply pad by its instance name
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach pin [[$port getNet] getITerms] {
            if {[[[$pin getInst] getMaster] isPad]} { return [[$pin getInst] getName] }
        }
        error "pads: port $name reaches no pad"
    }
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} { error "pads: no pad for $name" }
    return [$inst getName]
}

# Make the pad rows inside the bond pads and seal ring
# The platform's pad abstracts give the corner cell the pad site, not a corner site of its own.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_ioSite -offset $io_offset

# Place the pads along each side
# Every gap takes an equal share of the spare row length in whole microns, on top of the filler it needs.
set io_rows {}
foreach io_row [[ord::get_db_block] getRows] { dict set io_rows [$io_row getName] [$io_row getBBox] }
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
    set names [lmap name $pad_sides($side) { find_pad $name }]
    set gaps [pad_gaps $pad_sides($side)]
    set box [dict get $io_rows $row]
    if {$side in {east west}} {
        set start [expr {[$box yMin] / double($dbu)}]
        set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    } else {
        set start [expr {[$box xMin] / double($dbu)}]
        set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    }
    set spare [expr {$length - [llength $names] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
    if {$spare < 0} { error "pads: the $side side is [format %.1f [expr {-$spare}]] um short" }
    set share [expr {floor($spare / [llength $gaps])}]
    set position [expr {$start + floor(($spare - $share * [llength $gaps]) / 2)}]
    foreach name $names gap [lrange $gaps 0 end-1] {
        set position [expr {$position + $gap + $share}]
        place_pad -row $row -location $position $name
        set position [expr {$position + $pad_width}]
    }
    puts [format "pads: %d on the %s side, %.0f um spare, %.0f um added to each gap" [llength $names] $side $spare $share]
}

# Fill the corners and gaps
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Check that no supply pad abuts another pad
# Some supply pads break the kit's spacing rules where they abut another pad.
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        lappend pad_boxes [list [$inst getName] [expr {$master in $supply_masters}] [$inst getBBox]]
    }
}
foreach entry $pad_boxes {
    lassign $entry name supply box
    if {!$supply} continue
    foreach other $pad_boxes {
        lassign $other other_name other_supply other_box
        if {$other_name eq $name} continue
        set abut_x [expr {([$box xMax] == [$other_box xMin] || [$box xMin] == [$other_box xMax]) && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        set abut_y [expr {([$box yMax] == [$other_box yMin] || [$box yMin] == [$other_box yMax]) && \
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
        if {$abut_x || $abut_y} { error "pads: supply pad $name abuts $other_name with no filler" }
    }
}

# Place the bond pads outside the pad cells
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
