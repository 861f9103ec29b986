# Floorplan stage

source flow/settings.tcl
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isPad] || [string match sg13g2_IOPad* [$master getName]]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core for the target utilization
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $core_site]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# Size the die from the core, or from the longest pad side if that is larger
source flow/pad_order.tcl
set io_offset [expr {$bondpad_size + $sealring_offset}]
set ring_depth [expr {$io_offset + $pad_depth}]
set pad_side_length 0.0
foreach side {north east south west} {
    set length [expr {[llength $pad_sides($side)] * $pad_width}]
    foreach gap [pad_gaps $pad_sides($side)] { set length [expr {$length + $gap}] }
    set pad_side_length [expr {max($pad_side_length, $length)}]
}
set die_from_core [expr {max($core_width, $core_height) + 2 * ($core_to_pads + $ring_depth)}]
set die_from_pads [expr {$pad_side_length + 2 * $ring_depth}]
set die_side [expr {ceil(max($die_from_core, $die_from_pads))}]
set core_x0 [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
    $cell_area $macro_area $core_width $core_height $die_side]
puts [format "floorplan: die %.1f um from the core, %.1f um from the longest pad side of %.0f um" \
    $die_from_core $die_from_pads $pad_side_length]

initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Make routing tracks on the cell grid
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Route signals on Metal1 to Metal5
# Metal1 serves pin access only, so routing starts on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/pads.tcl
source flow/macros.tcl

# Swap to scan flops before the grid is built
swap_scan_flops

source flow/pdn.tcl

# Write the floorplan
file mkdir $results/floorplan
write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def

# Record figures for the floorplan check
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $results/floorplan/figures.txt w]
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "core_width_um [format %.2f $core_width]"
puts $handle "core_height_um [format %.2f $core_height]"
puts $handle "die_side_um [format %.0f $die_side]"
puts $handle "die_area_um2 [format %.0f [expr {$die_side * $die_side}]]"
puts $handle "pad_side_um [format %.0f $pad_side_length]"
puts $handle "utilization [format %.4f $utilization]"
close $handle
