# Hand-off views

source flow/settings.tcl
set views $results/views
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set part [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "timing"}]
file mkdir $views

read_db $results/final/$design.odb
set_thread_count $threads

source flow/corner.tcl

if {$part eq "layout"} {
    # Write the die abstract
    # Each layer in use is blocked whole, bond pads included, and the pins are the bond pads on TopMetal2.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Write the netlists
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v

    # Write the constraints of each mode
    # The mode files source one another and find pins by Tcl queries, so each is written out flat
    # as the timer holds it, with the routed clocks propagated.
    set ::clock_tree_built 1
    foreach mode $views_modes {
        set_mode $mode
        set sdc constraints/$mode.sdc
        if {[info exists ::env(VIEWS_SDC_$mode)]} { set sdc $::env(VIEWS_SDC_$mode) }
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/${design}_$mode.sdc
        puts "views: $mode constraints written"
    }
    exit
}

# Read the function constraints on the routed clocks
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Restore the technology LEF's via resistances
# The final database keeps the lower via values that the wire estimates set, which the extraction
# would take. The sign-off extracts with those of the LEF.
set tech [ord::get_db_tech]
set handle [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^END} $line]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "views: $layer $ohms ohm a cut"
    }
}
close $handle

# Extract the routed wires at the corner's capacitance
# The kit ships one set of rules, and the slow and fast corners scale its capacitance through the
# SPEF's unit, as the sign-off does.
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
set scale [dict get $rc_corners $corner]
set handle [open $spef]
set text [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "views: no unit line *C_UNIT 1 PF in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
unset text
read_spef $spef
puts "views: $corner parasitics at capacitance scale $scale"
puts "views: $corner setup_wns [format %.3f [worst_slack -max]] hold_wns [format %.3f [worst_slack -min]]"

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $corner timing model written"
