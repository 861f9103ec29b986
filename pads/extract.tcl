# Extraction of a final layout for timing

source flow/settings.tcl
set stage_input $::env(DRV_EXTRACT_ODB)
read_db $stage_input
set_thread_count $threads

# Restore the technology LEF's via resistances
# The database keeps the lower via values that the wire estimates set, and the sign-off extracts with the LEF's.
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
    }
}
close $handle

# Extract once at the rules' own capacitance
# Each corner scales it through the SPEF's unit, as the sign-off does.
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(DRV_EXTRACT_SPEF)
