# Scan insertion

set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Net on the core side of a pad, made if the pad pin is open
# Tell whether a scan flop's reset pin is driven by logic rather than a tie cell
proc scan_flop_has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} { return 0 }
    set net [$pin getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

proc pad_core_net {port pin_name} {
    set block [ord::get_db_block]
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$pin getInst]
        if {![[$inst getMaster] isPad]} continue
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[string map {[ _ ] {}} $port]"]
            $pin connect $net
        }
        return [list $pin $net]
    }
    error "scan: port $port reaches no pad"
}

# Swap every flip-flop for its scan twin
# The scan twin has two more pins, so each flop is made again under its own name with its connections.
proc swap_scan_flops {} {
    global scan_flop_map scan_exclude
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_flop_map $name]} continue
        set inst_name [$inst getName]
        set excluded 0
        foreach pattern $scan_exclude { if {[string match $pattern $inst_name]} { set excluded 1 } }
        if {$excluded} continue
        set connections {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} { lappend connections [[$pin getMTerm] getName] [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $name]] $inst_name]
        foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
        incr count
    }
    puts "scan: swapped $count flip-flops for scan flip-flops"
}

# Stitch the chains by placement
# Flops are split into vertical strips of equal count, one chain each, and each strip is walked in
# rows of alternating direction from south to north.
proc stitch_scan_chains {chain_count band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $chain_count} { error "scan: only $total scan flops" }

    # Connect the scan enable
    lassign [pad_core_net scan_en p2c] enable_pin enable_net
    foreach flop $flops { [[lindex $flop 0] findITerm SCE] connect $enable_net }

    # Split into strips of equal count
    set flops [lsort -integer -index 1 $flops]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set strip [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Walk the strip in rows
        set band [expr {int($band_height * $dbu)}]
        set keyed [lmap flop $strip {
            set row [expr {[lindex $flop 2] / $band}]
            set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            list [lindex $flop 0] $row $x
        }]
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]

        # Keep a synchronizer's first stage and a flop without reset off the chain end
        # A first stage would reach a scan port in shift, which the crossing check forbids, and a
        # flop without reset would leave the scan output unknown after reset in function mode.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![string match *stage1* [$candidate getName]] && [scan_flop_has_reset $candidate]} break
        }
        if {$index < 0} { error "scan: chain $chain has no flop with a reset outside synchronizer first stages" }
        if {$index != $last} {
            set end_flop [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $end_flop
        }
        lappend chains $order
    }

    # Connect each chain from its scan input pad to its scan output pad
    set record {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [lindex $chains $chain]
        lassign [pad_core_net "scan_in\[$chain\]" p2c] in_pin previous
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
        }
        lassign [pad_core_net "scan_out\[$chain\]" c2p] out_pin tie_net
        $out_pin disconnect
        $out_pin connect $previous
        remove_tie $tie_net
        lappend record [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts "scan: chain $chain has [llength $order] flops, ends at [[lindex $order end] getName]"
    }
    return $record
}

# Remove a tie cell that no longer drives anything
proc remove_tie {net} {
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
    }
    if {$loads > 0 || [$net getBTermCount] > 0} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}
