# Holmium-RDC flow settings

# Design and paths
set design holmium_rdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/$design"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$results/synth/$design.v"}]
set sdc_func constraints/func.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Floorplan
set core_utilization 0.52
set core_site CoreSite
# Gap from the core edge to the inner edge of the pads, for the core ring and the pad wires
set core_to_pads 60.0
# Bond pad and seal ring outside the pad cells
set bondpad_size 70.0
set sealring_offset 70.0
set pad_depth 180.0
set pad_width 80.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macros
# Rows kept clear of the core edge beside each memory, for the port registers and pad wires
set macro_edge_channel 30.0
# Channel between the two memories of a facing pair, for both wrappers' registers and the Metal5 straps
set pair_channel 60.0
set macro_halo 4.0
set channel_max_density 60

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
# Metal5 straps run over rails of their own net: ground on even row edges, power on odd ones
set metal5_width 1.8
set metal5_pitch 37.8
# The survivor channels get a band of wider straps over every rail
set channel_strap_width 2.6
set channel_strap_count 8
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal2_width 4.0
set topmetal2_pitch 75.6
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# Scan
set scan_chain_count 4
# The SPI frame enable takes the falling edge of spi_cs_n, which no test clock drives
set scan_exclude {*u_spi.frame_allowed*}

# Placement
set place_density 0.62
