# Finishing of the output driver change

source flow/settings.tcl
set out $::env(DRV_RESULTS)
set stage_input $out/change/2_route.odb
source flow/setup.tcl
source $wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set reports $out/final/reports
file mkdir $reports

# Find the rows' stretches that the delay cells take
set start_cells {}
set handle [open $out/change/start_names.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set start_cells $name 1 }
close $handle
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back every filler of the start that no delay cell covers
set restored 0
set dropped {}
set handle [open $out/change/fillers.txt]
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
puts "pads: put back $restored fillers, [llength $dropped] gave way to delay cells"

# Fill the rest of the rows
filler_placement -prefix DRV_FILL_ $fill_cells
global_connect
check_placement -verbose

# Write the final design
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v

set handle [open $reports/finish.rpt w]
puts $handle "fillers_restored $restored"
puts $handle "fillers_replaced [llength $dropped]"
close $handle
report_design_area
