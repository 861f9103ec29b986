# Output driver change

# Forwarded clock and outputs that take the weaker driver and a delay chain
set output_pads {
    u_pad_dec_clk
    u_pad_dec_data_0 u_pad_dec_data_1 u_pad_dec_data_2 u_pad_dec_data_3
    u_pad_dec_data_4 u_pad_dec_data_5 u_pad_dec_data_6 u_pad_dec_data_7 u_pad_dec_valid
    u_pad_vga_gain_0 u_pad_vga_gain_1 u_pad_vga_gain_2 u_pad_vga_gain_3
    u_pad_vga_gain_4 u_pad_vga_gain_5 u_pad_vga_gain_6 u_pad_vga_gain_7
    u_pad_status
}
set clock_pad u_pad_dec_clk
set output_driver sg13g2_IOPadOut16mA
set chain_kinds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# Outputs on the 40 ns clocks that take the weakest driver and keep their launch
# scan_out is timed only against the 40 ns test clock and spi_miso against the 40 ns spi_sclk with an
# 18 ns budget, so the 4 mA cell's 8.6 ns into 10 pF at the slow corner leaves both far more than the
# margin that scripts/output_slack.py asks.
set slow_clock_pads {u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_spi_miso}
set slow_clock_driver sg13g2_IOPadOut4mA

# Swap the pads' master in place
# The 4 mA, 16 mA and 30 mA cells have the same pins and obstructions, so no wire moves.
proc swap_drivers {block pads master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "pads: no master $master_name" }
    foreach name $pads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "pads: no pad $name" }
        if {![$inst swapMaster $master]} { error "pads: $name does not take $master_name" }
    }
}

proc pin_center {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order pads along the ring, counterclockwise from the first in the list
proc ring_order {block pads} {
    set die [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set pi [expr {acos(-1)}]
    set angles {}
    foreach name $pads {
        lassign [pin_center [[$block findInst $name] findITerm c2p]] x y
        lappend angles [list $name [expr {atan2($y - $middle_y, $x - $middle_x)}]]
    }
    set first [lindex $angles 0 1]
    set turned [lmap entry $angles {
        lassign $entry name angle
        list $name [expr {fmod($angle - $first + 4 * $pi, 2 * $pi)}]
    }]
    lmap entry [lsort -real -index 1 $turned] { lindex $entry 0 }
}

# Point just inside the core edge that faces a pad's c2p pin
proc chain_spot {block pad} {
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu 3.0]
    lassign [pin_center [[$block findInst $pad] findITerm c2p]] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    list $x $y
}

proc chain_name {pad} { string map {u_pad_ ""} $pad }

# Put a chain of cells between a pad's c2p pin and the net that drove it
# The net keeps its other loads, which on dec_clk are the divider's own feedback and the scan path.
proc insert_chain {block pad masters} {
    set db [ord::get_db]
    set pin [[$block findInst $pad] findITerm c2p]
    set net [$pin getNet]
    if {[llength $masters] == 0} { return {} }
    $pin disconnect
    lassign [chain_spot $block $pad] x y
    set name [chain_name $pad]
    set cells {}
    set index 0
    foreach master_name $masters {
        set cell [odb::dbInst_create $block [$db findMaster $master_name] drv_${name}_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block drv_${name}_net$index]
        [$cell findITerm X] connect $net
        lappend cells $cell
        incr index
    }
    $pin connect $net
    return $cells
}

# Take a pad's chain out again and join the pad to the net that drove the chain
proc remove_chain {block pad} {
    set pin [[$block findInst $pad] findITerm c2p]
    set name [chain_name $pad]
    set first [$block findInst drv_${name}_0]
    if {$first eq "NULL"} return
    set source [[$first findITerm A] getNet]
    set index 0
    while {[set cell [$block findInst drv_${name}_$index]] ne "NULL"} {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr index
    }
    $pin connect $source
}

# Read the chains that the plan wrote: pad, then its cells
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        dict set chains [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $chains
}
