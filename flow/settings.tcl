# Holmium-RDC flow settings

# Design and paths
set design holmium_rdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/$design"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$results/synth/$design.v"}]
set sdc_func constraints/func.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
# Options of the tool at hand for the clock tree and detailed routing steps, from the tool include
set cts_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]
set route_options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]

# Floorplan
set core_utilization 0.52
set core_site CoreSite
# Least gap from the core edge to the inner edge of the pads, for the core ring and its spacing to the pads
set core_to_pads 34.0
# Bond pad and seal ring outside the pad cells
# The offset runs from the die edge to the bond pad, and keeps its passivation opening 7.5 um from the seal ring.
set bondpad_size 70.0
set sealring_offset 42.0
set pad_depth 180.0
set pad_width 80.0
# One I/O filler, the smallest, beside each supply pad and at each corner
set pad_gap 1.0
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
set root_gates {
    u_core.u_gate_capture.u_icg u_core.u_gate_timing.u_icg u_core.u_gate_equalizer.u_icg
    u_core.u_gate_detector.u_icg u_core.u_gate_bist.u_icg
}
set root_gate_pitch 20.0
set port_registers u_core.u_detector.u_forward.*
set port_register_inset 8.0
# Strip in front of each memory's pins that stays free of cells
set pin_edge_keepout 10.0
set pin_edge_density 5

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too.
set cts_cluster_size 8
set trunk_rule clock_trunk
# Sites kept free on each side of the trunk buffers and root gates, and rows kept free above and below them
set trunk_padding 8
set trunk_keepout_rows 1
set cts_setup_margin 0.05
# Hold into the memories needs this much margin at sign-off
set hold_margin 0.1

# Wire values
# Estimates take the kit flow's layer values, and routed timing its extraction rules, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set wire_values $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Routing
# Metal2 carries most pin access, so its global capacity is cut furthest.
set clock_layers Metal2-Metal3
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set route_congestion_iterations 100
set route_overflow_limit 200
set route_setup_limit 0.1
set route_setup_margin 0.05
set route_iterations 64
set route_calls 4
set trunk_route_rounds 5
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Engineering change
# Setup is repaired up to 1 ns of slack, because the slew and capacitance repair before it can put
# chains of small buffers on a memory's read data and take a quarter of a nanosecond from the worst path.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 1.0}]
# Sign-off extracts a little more load than the router's own extraction
set eco_cap_margin 10
set eco_slew_margin 10

# Hand-off views
set views_modes {func bist shift capture}
# Library names of each corner
set view_corners {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
# Capacitance scale of each corner's extraction against the kit's one set of rules, as at sign-off
set rc_corners {slow 1.12 typ 1 fast 0.88}
