# Design setup

# Define corners
define_corners slow fast
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set macro_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
foreach macro $macro_cells {
    lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Read the layout views, or the database of an earlier stage
# The technology, cell, pad and bond pad abstracts are the kit's flow platform copies, which the sign-off
# also reads. The kit's own technology LEF has via rules for the top metals that the platform's lacks, and
# a DEF whose grid vias name them can't be read back by the sign-off.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set bondpad_lef $platform_lef/bondpad_70x70.lef
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    read_lef $platform_lef/sg13g2_io.lef
    read_lef $bondpad_lef
    foreach macro $macro_cells {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Read timing views
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# Read the netlist
if {![info exists stage_input]} {
    read_verilog $netlist
    link_design $design
}

# Read constraints
read_sdc $sdc_func
set_thread_count $threads

# Keep inferred logic off pads and clock gates
set_dont_use {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
