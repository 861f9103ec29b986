# Finishing of release 1.6's change

source flow/settings.tcl
set eco $::env(SETTLE_RESULTS)
set stage_input $eco/repair/$design.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco/final/reports
file mkdir $reports

# Find the rows' stretches that cells new to the layout take
set start_cells {}
set handle [open $eco/change/start_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set start_cells $name 1 }
close $handle
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back every filler of the start that no new cell covers
set restored 0
set dropped {}
set handle [open $eco/change/fillers.txt]
while {[gets $handle filler] >= 0} {
    lassign $filler name master location orient
    set master [$db findMaster $master]
    lassign $location x y
    set x_max [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $taken $y]} {
        foreach stretch [dict get $taken $y] {
            lassign $stretch left right
            if {$x < $right && $x_max > $left} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $handle
puts "settle: put back $restored fillers, [llength $dropped] gave way to new cells"

# Fill the rest of the rows
filler_placement -prefix SETTLE_FILL_ $fill_cells
global_connect
check_placement -verbose

# Write the final design
write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog $eco/final/$design.v

# Time the final design on extracted wires
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco/final/$design.spef
read_spef $eco/final/$design.spef
set handle [open $reports/final_slack.rpt w]
foreach corner {slow fast} {
    puts $handle "$corner setup_wns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $handle "fillers_restored $restored"
puts $handle "fillers_replaced [llength $dropped]"
close $handle
set handle [open $reports/replaced_fillers.txt w]
foreach name $dropped { puts $handle $name }
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
