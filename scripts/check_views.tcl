# Hand-off view check

source flow/settings.tcl
set views $results/views
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "flat"}]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/${design}_$corner.lib"}]
set abstract [expr {[info exists ::env(CHECK_ABSTRACT)] ? $::env(CHECK_ABSTRACT) : "$views/$design.lef"}]
set work $results/views_check
file mkdir $work
set figures $work/flat_$corner.txt
# A model's setup arc at an input holds its pad path without the derate, which reads about 20 ps more slack
# at the slow corner than the flat timing, so the comparison allows 0.03 ns.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.03}]
set ports {adc_data[0] adc_data[3] adc_data[15] spi_mosi dec_data[0] dec_data[3] dec_valid status vga_gain[0] spi_miso}

# Report the worst setup and hold slack through each port
proc port_slacks {ports} {
    set result {}
    foreach port $ports {
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_ports $port] -path_delay $delay]
            if {[llength $paths] == 0} {
                error "check_views: no $delay path through $port"
            }
            set path [lindex $paths 0]
            dict set result $port $delay [list [get_property $path slack] [get_property $path arrival]]
        }
    }
    return $result
}

if {$side eq "flat"} {
    # Time the routed design at the corner on the view's parasitics
    read_db $results/final/$design.odb
    source flow/corner.tcl
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$corner.spef

    # Time the ports with and without the credit for common clock paths
    # The model can't hold that credit, so it is compared with the flat timing without it.
    set signed [port_slacks $ports]
    set ::sta_crpr_enabled 0
    set handle [open $figures w]
    puts $handle [list signed $signed plain [port_slacks $ports]]
    close $handle
    puts "check_views: $corner flat figures in $figures"

    # Record the die, the bond pads and the layers in use
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set offset [expr {round($sealring_offset * [$block getDbUnitsPerMicron])}]
    set pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
            continue
        }
        set box [$inst getBBox]
        set net [[lindex [$inst getITerms] 0] getNet]
        lappend pads [list [$net getName] TopMetal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set handle [open $work/layout.txt w]
    puts $handle [list die [list [$die dx] [$die dy] $offset] pads $pads layers $layers]
    close $handle
    puts "check_views: [llength $pads] bond pads on a die of [$die dx] x [$die dy]"
    exit
}

# Read the abstract and the timing model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $abstract
read_liberty $model
set master [[ord::get_db] findMaster $design]
set failures 0

# Write a board netlist around the die
set buses {}
set singles {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set top [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit) : $bit}]
        dict set buses $bus [list $direction $top]
    } else {
        dict set singles $name $direction
    }
}
set names [lsort [concat [dict keys $buses] [dict keys $singles]]]
set board $work/board.v
set handle [open $board w]
puts $handle "module board ([join $names {, }]);"
dict for {bus entry} $buses {
    puts $handle "  [lindex $entry 0] \[[lindex $entry 1]:0\] $bus;"
}
dict for {name direction} $singles {
    puts $handle "  $direction $name;"
}
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
puts $handle "  $design u_die ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $board
link_design board

# Hold the abstract to the final layout
set handle [open $work/layout.txt]
set layout [read $handle]
close $handle
set die [dict get $layout die]
if {[$master getWidth] != [lindex $die 0] || [$master getHeight] != [lindex $die 1]} {
    puts "check_views: FAIL size [$master getWidth] x [$master getHeight], die $die"
    incr failures
} else {
    puts "check_views: size equals the die, $die"
}
set shapes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set pads [dict get $layout pads]
if {[lsort $shapes] ne [lsort $pads]} {
    puts "check_views: FAIL pin shapes differ from the bond pads: [llength $shapes] shapes, [llength $pads] pads"
    incr failures
} else {
    puts "check_views: [llength $shapes] pin shapes of [llength [$master getMTerms]] pins, each a bond pad on its own net"
}
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [lindex $die 2] && [$box yMin] <= [lindex $die 2]
            && [$box xMax] >= [lindex $die 0] - [lindex $die 2] && [$box yMax] >= [lindex $die 1] - [lindex $die 2]} {
        lappend covered $layer
    }
}
foreach layer [dict get $layout layers] {
    if {$layer ni $covered} {
        puts "check_views: FAIL $layer is not blocked inside the seal ring"
        incr failures
    }
}
puts "check_views: obstructions inside the seal ring on [lsort -unique $covered]"

# Time the model on the board with the port budgets
# The model's arcs hold no derates, so the chip's own are set on the board too. The model is of the
# routed chip, so the clocks are read as behind the tree, without the estimated latencies.
set ::clock_tree_built 1
source constraints/clocks_func.sdc
set_propagated_clock [all_clocks]
source constraints/electrical.sdc
source constraints/ports_func.sdc

# Compare each port with the flat timing
set handle [open $figures]
set flat [read $handle]
close $handle
set modelled [port_slacks $ports]
foreach port $ports {
    foreach delay {max min} check {setup hold} {
        set signed_slack [lindex [dict get $flat signed $port $delay] 0]
        lassign [dict get $flat plain $port $delay] flat_slack flat_arrival
        lassign [dict get $modelled $port $delay] model_slack model_arrival
        set difference [expr {$model_slack - $flat_slack}]
        set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "check_views: %s %-12s %-5s slack signed %7.3f flat %7.3f model %7.3f difference %6.3f arrival flat %7.3f model %7.3f %s" \
            $corner $port $check $signed_slack $flat_slack $model_slack $difference $flat_arrival $model_arrival $verdict]
    }
}

if {$failures > 0} {
    puts "check_views: $corner FAILED, $failures items"
    exit 1
}
puts "check_views: $corner passed"
