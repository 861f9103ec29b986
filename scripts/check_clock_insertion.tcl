# Clock insertion and forwarded-clock skew check

source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_LIMIT)] ? $::env(CHECK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 0.15}]
set clock_name clk
set divider_pattern u_core.u_detector.u_forward.divider*
set insertion_text [expr {$insertion_limit eq "" ? "insertion not limited" : "insertion at most $insertion_limit ns"}]
puts "check_clock_insertion: $stage at the $corner corner, $insertion_text, port registers within $skew_limit ns of the divider"

# Read one corner only
# With both corners in one session a generated clock's latency mixes them.
set suffixes {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
if {![dict exists $suffixes $corner]} { error "check_clock_insertion: no corner $corner" }
lassign [dict get $suffixes $corner] cell_suffix pad_suffix memory_suffix
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_suffix.lib
}

# Read the layout, its parasitics and the constraints behind the tree
set database $results/$stage/$design.odb
set parasitics $results/$stage/$design.spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "check_clock_insertion: $file is missing" }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $parasitics

# Read the late rising arrival of the clock at a pin
# A pin that the clock reaches only through a multiplexer held off in function mode shows other clocks
# alone, and one that shows no clock at all is a fault.
proc rising_arrival {pin clock_name} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        return $late
    }
    if {[regexp {\(\S+ [\^v]\)} $text]} { return other }
    return ""
}

# Collect every register and memory clock pin of the clock
set arrivals {}
set other 0
set missing {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set arrival [rising_arrival $pin $clock_name]
    if {$arrival eq "other"} {
        incr other
    } elseif {$arrival eq ""} {
        lappend missing [get_full_name $pin]
    } else {
        dict set arrivals [get_full_name $pin] $arrival
    }
}
puts "check_clock_insertion: [dict size $arrivals] clock pins of $clock_name, $other on other clocks in function mode"
if {[dict size $arrivals] == 0} { error "check_clock_insertion: no clock pin of $clock_name has an arrival" }
if {[llength $missing]} {
    error "check_clock_insertion: [llength $missing] clock pins have no arrival, among them [lrange $missing 0 4]"
}

# Check the insertion delay
set failures 0
set ranked [lsort -real -decreasing -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] latest_pin latest
lassign [lrange $ranked end-1 end] earliest_pin earliest
set memory_latest 0.0
foreach {pin arrival} $arrivals {
    if {[string match */A_CLK $pin] || [string match */B_CLK $pin]} { set memory_latest [expr {max($memory_latest, $arrival)}] }
}
puts [format "check_clock_insertion: insertion %.3f to %.3f ns (latest at %s), memories up to %.3f ns" \
    $earliest $latest $latest_pin $memory_latest]
if {$insertion_limit ne "" && $latest > $insertion_limit} {
    puts [format "check_clock_insertion: FAIL insertion %.3f ns over %.3f ns" $latest $insertion_limit]
    incr failures
}

# Check the forwarded-clock port registers against the divider
set divider ""
set port_pins {}
foreach {pin arrival} $arrivals {
    if {![string match $port_registers $pin]} continue
    if {[string match $divider_pattern $pin]} { set divider $pin } else { lappend port_pins $pin }
}
if {$divider eq "" || [llength $port_pins] == 0} {
    puts "check_clock_insertion: FAIL the divider or the port registers have no arrival"
    incr failures
} else {
    set reference [dict get $arrivals $divider]
    set worst 0.0
    foreach pin $port_pins {
        set gap [expr {[dict get $arrivals $pin] - $reference}]
        if {abs($gap) > abs($worst)} { set worst $gap; set worst_pin $pin }
    }
    puts [format "check_clock_insertion: divider at %.3f ns, %d port registers, largest gap %+.3f ns at %s" \
        $reference [llength $port_pins] $worst $worst_pin]
    if {abs($worst) > $skew_limit} {
        puts [format "check_clock_insertion: FAIL port register gap %+.3f ns over %.3f ns" $worst $skew_limit]
        incr failures
    }
}

if {$failures} { error "check_clock_insertion: $failures checks failed" }
puts "check_clock_insertion: passed"
