# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, rails and straps
# The ring takes the core supply pads' current, so it joins every core supply pad on its layers.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
    -pitch $metal5_pitch -offset [expr {4 * $row_height - $metal5_width / 2}] -starts_with GROUND -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset [expr {$topmetal2_pitch / 2}] -extend_to_core_ring

# Widen the Metal5 straps in the survivor channels
# Each channel carries both survivor wrappers and the current of the memories beside it, so a band of
# wider straps covers every rail along the middle of the channel.
foreach {upper region} $pair_channels {
    if {![string match u_survivor* $upper]} continue
    lassign $region x0 y0 x1 y1
    set first_rail [expr {2 * round((($y0 + $y1) / 2 - $core_y0) / $row_height / 2) - $channel_strap_count / 2}]
    add_pdn_stripe -grid core -layer Metal5 -width $channel_strap_width \
        -spacing [expr {$row_height - $channel_strap_width}] -pitch [expr {2 * $row_height}] \
        -offset [expr {$first_rail * $row_height - $channel_strap_width / 2}] \
        -number_of_straps $channel_strap_count -starts_with GROUND -extend_to_core_ring
}

# Connect the core layers
# The Metal5 straps lie over rails of their own net. They join them with one Via1 to Via3 stack every
# 4.8 um, because a joint along the whole strap draws Metal2 to Metal4 bars that no vertical wire can cross.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grids
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and join TopMetal1 above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
