# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find a memory by its wrapper
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}?u_macro" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: [llength $found] memories match $wrapper" }
    return [lindex $found 0]
}

# Snap to the cell grid
proc snap {value origin step} { expr {$origin + round(($value - $origin) / $step) * $step} }

# Place one memory by its lower-left corner
# The kit's memories have every pin on the bottom edge: R0 faces the pins down, MX faces them up.
proc put_macro {wrapper x y orient} {
    upvar site_width site_width row_height row_height core_x0 core_x0 core_y0 core_y0
    set inst [find_macro $wrapper]
    set x [snap $x $core_x0 $site_width]
    set y [snap $y $core_y0 $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macros: %-12s %-32s at (%.2f, %.2f) %s" $wrapper [[$inst getMaster] getName] $x $y $orient]
}

set survivor [[find_macro u_survivor0] getMaster]
set survivor_width [expr {[$survivor getWidth] / double($dbu)}]
set survivor_height [expr {[$survivor getHeight] / double($dbu)}]
set delay [[find_macro u_delay0] getMaster]
set delay_height [expr {[$delay getHeight] / double($dbu)}]
set preset [[find_macro u_preset0] getMaster]
set preset_height [expr {[$preset getHeight] / double($dbu)}]

# Place the survivor memories in two facing pairs on the east
set east_x [expr {$core_x1 - $macro_edge_channel - $survivor_width}]
set top_y [expr {$core_y1 - $macro_edge_channel - $survivor_height}]
put_macro u_survivor0 $east_x $top_y R0
put_macro u_survivor1 $east_x [expr {$top_y - $pair_channel - $survivor_height}] MX
put_macro u_survivor2 $east_x [expr {$core_y0 + $macro_edge_channel + $survivor_height + $pair_channel}] R0
put_macro u_survivor3 $east_x [expr {$core_y0 + $macro_edge_channel}] MX

# Place the delay memories as a facing pair in the north-west
set west_x [expr {$core_x0 + $macro_edge_channel}]
set delay_top_y [expr {$core_y1 - $macro_edge_channel - $delay_height}]
put_macro u_delay0 $west_x $delay_top_y R0
put_macro u_delay1 $west_x [expr {$delay_top_y - $pair_channel - $delay_height}] MX

# Place the preset memories as a facing pair in the south-west
put_macro u_preset0 $west_x [expr {$core_y0 + $macro_edge_channel + $preset_height + $pair_channel}] R0
put_macro u_preset1 $west_x [expr {$core_y0 + $macro_edge_channel}] MX

# Keep rows clear of the memories by the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Limit the cell density in each pair channel
# The wrappers' registers belong there, but a full channel blocks the memory pins and the widened straps.
set pair_channels {}
foreach {upper lower} {u_survivor0 u_survivor1 u_survivor2 u_survivor3 u_delay0 u_delay1 u_preset0 u_preset1} {
    set upper_box [[find_macro $upper] getBBox]
    set lower_box [[find_macro $lower] getBBox]
    set region [list \
        [expr {[$upper_box xMin] / double($dbu)}] [expr {[$lower_box yMax] / double($dbu) + $macro_halo}] \
        [expr {[$upper_box xMax] / double($dbu)}] [expr {[$upper_box yMin] / double($dbu) - $macro_halo}]]
    lappend pair_channels $upper $region
    create_blockage -region $region -max_density $channel_max_density
}
