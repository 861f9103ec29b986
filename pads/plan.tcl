# Delay chain plan of the output drivers

source flow/settings.tcl
source pads/chains.tcl
set out $::env(DRV_RESULTS)
set clock_delay $::env(DRV_CLOCK_DELAY)
set spread $::env(DRV_SPREAD)
set tolerance $::env(DRV_TOLERANCE)
file mkdir $out/plan

# Time release 1.3's layout at the fast corner alone, on placement estimates
# Each chain's delay is the change in its pad's c2p arrival, so the estimate's error in the wires before the
# chain drops out. The final layout is timed on extracted wires.
read_db $::env(DRV_START)
set corner fast
source flow/corner.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads
source $wire_values
set block [ord::get_db_block]

# Late arrival at a pad's c2p pin, the later of its two edges
proc arrival {pad} {
    set pin [get_pins $pad/c2p]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

swap_drivers $block $output_pads $output_driver
estimate_parasitics -placement
foreach pad $output_pads { dict set base $pad [arrival $pad] }

# Measure each kind of cell with four in a row on a pad of its own
set probe_pads [lrange $output_pads 1 [llength $chain_kinds]]
foreach kind $chain_kinds pad $probe_pads { insert_chain $block $pad [lrepeat 4 $kind] }
estimate_parasitics -placement
foreach kind $chain_kinds pad $probe_pads {
    dict set step $kind [expr {([arrival $pad] - [dict get $base $pad]) / 4.0}]
    remove_chain $block $pad
    puts [format "pads: %s %.4f ns a cell at the fast corner" $kind [dict get $step $kind]]
}

# Chains whose nominal steps come near a delay, closest first and fewest cells first among equals
# Delay gates come first and buffers last, so that the pad's input sees the stronger edge.
proc candidates {delay} {
    global step chain_kinds
    lassign $chain_kinds long short buffer
    set found {}
    set most [expr {int($delay / [dict get $step $long]) + 1}]
    for {set longs [expr {max($most - 2, 0)}]} {$longs <= $most} {incr longs} {
        for {set shorts 0} {$shorts <= 4} {incr shorts} {
            for {set buffers 0} {$buffers <= 4} {incr buffers} {
                set sum [expr {$longs * [dict get $step $long] + $shorts * [dict get $step $short] + $buffers * [dict get $step $buffer]}]
                set cells [concat [lrepeat $longs $long] [lrepeat $shorts $short] [lrepeat $buffers $buffer]]
                lappend found [list [format %.4f [expr {abs($delay - $sum)}]] [llength $cells] $cells]
            }
        }
    }
    lmap entry [lsort -real -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

proc nominal {cells} {
    set sum 0.0
    foreach cell $cells { set sum [expr {$sum + [dict get $::step $cell]}] }
    return $sum
}

# Rank the data pads along the ring so that neighbours launch about half the spread apart
# From dec_clk's neighbour on, every second pad in ring order takes the next late slot, and the pads between
# take the early ones. status, the last in ring order, then takes a middle slot: it launches the latest of
# all at the slow corner for a given fast corner delay, and with the last slot it had the least setup slack.
set order [ring_order $block $output_pads]
if {[lindex $order 0] ne $clock_pad} { error "pads: the ring order does not start at $clock_pad" }
set data_pads [lrange $order 1 end]
set count [llength $data_pads]
set half [expr {($count + 1) / 2}]
set latest 0.0
foreach pad $data_pads { set latest [expr {max($latest, [dict get $base $pad])}] }
set position 0
foreach pad $data_pads {
    set rank [expr {$position % 2 == 0 ? $count - $half + $position / 2 : ($position - 1) / 2}]
    dict set ranks $pad $rank
    dict set target $pad [expr {$latest + $spread * $rank / double($count - 1)}]
    incr position
}
dict set ranks $clock_pad -
dict set target $clock_pad [expr {[dict get $base $clock_pad] + $clock_delay}]

# Build, time and correct every chain until each pad's arrival is within the tolerance
set tried {}
foreach pad $output_pads {
    dict set wanted $pad [expr {[dict get $target $pad] - [dict get $base $pad]}]
    dict set best_error $pad 1e9
}
set open $output_pads
for {set pass 1} {$pass <= 12 && [llength $open] > 0} {incr pass} {
    foreach pad $open {
        remove_chain $block $pad
        foreach chain [candidates [dict get $wanted $pad]] {
            if {![dict exists $tried $pad $chain]} break
        }
        dict set cells $pad $chain
        dict set tried $pad $chain 1
        insert_chain $block $pad $chain
    }
    estimate_parasitics -placement
    set still {}
    foreach pad $open {
        set reached [arrival $pad]
        set error [expr {[dict get $target $pad] - $reached}]
        if {abs($error) < [dict get $best_error $pad]} {
            dict set best_error $pad [expr {abs($error)}]
            dict set best_cells $pad [dict get $cells $pad]
        }
        if {abs($error) <= $tolerance} continue
        dict set wanted $pad [expr {[nominal [dict get $cells $pad]] + $error}]
        lappend still $pad
    }
    puts "pads: pass $pass leaves [llength $still] chains outside $tolerance ns"
    set open $still
}

# Build the best chain of each pad once more and time them together
foreach pad $output_pads {
    remove_chain $block $pad
    insert_chain $block $pad [dict get $best_cells $pad]
}
estimate_parasitics -placement

# Write the chains and the plan's report
set handle [open $out/plan/chains.txt w]
puts $handle "# pad, then its delay chain from the core side"
foreach pad $output_pads { puts $handle [concat $pad [dict get $best_cells $pad]] }
close $handle
set handle [open $out/plan/plan.rpt w]
puts $handle [format "# fast corner, clock delay %.3f ns, spread %.3f ns, tolerance %.3f ns" $clock_delay $spread $tolerance]
puts $handle [format "%-18s %5s %4s %8s %8s %8s %8s %5s %5s %5s" pad ring rank base target reached error sd3 sd1 buf]
# A pad more than half a slot off its target would take a neighbour's slot
set slot [expr {$spread / ($count - 1)}]
set missed 0
set position 0
foreach pad $order {
    set reached [arrival $pad]
    set error [expr {$reached - [dict get $target $pad]}]
    if {abs($error) > $slot / 2} { incr missed }
    set chain [dict get $best_cells $pad]
    puts $handle [format "%-18s %5d %4s %8.4f %8.4f %8.4f %+8.4f %5d %5d %5d" $pad $position [dict get $ranks $pad] \
        [dict get $base $pad] [dict get $target $pad] $reached $error \
        [llength [lsearch -all $chain [lindex $chain_kinds 0]]] [llength [lsearch -all $chain [lindex $chain_kinds 1]]] \
        [llength [lsearch -all $chain [lindex $chain_kinds 2]]]]
    incr position
}
set total 0
foreach pad $output_pads { incr total [llength [dict get $best_cells $pad]] }
puts $handle "cells $total"
close $handle
puts [format "pads: %d delay cells planned, %d pads off their target by more than %.3f ns" $total $missed [expr {$slot / 2}]]
if {$missed > 0} { error "pads: $missed pads miss their arrival target" }
