# Holmium-RDC synthesis

set root [pwd]
set top holmium_rdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/holmium_rdc/synth"}]
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]
file mkdir $out

# Pick the RTL files
# A file list (one path a line) wins over design.json, which wins over every file in rtl/.
proc rtl_files {} {
    if {[info exists ::env(RTL_LIST)] && $::env(RTL_LIST) ne ""} {
        set handle [open $::env(RTL_LIST)]
        set files [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] {}]
        close $handle
        return $files
    }
    # Take the top-level "files" list of design.json
    # The synthesis shell has no JSON package, and that list holds plain quoted paths.
    if {[file exists design.json]} {
        set handle [open design.json]
        set text [read $handle]
        close $handle
        if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
            return [regexp -all -inline {[^",\s]+} $list_text]
        }
        error "synthesis: design.json has no files list"
    }
    return [lsort [glob rtl/*.sv]]
}
set files [rtl_files]
puts "synthesis: [llength $files] RTL files"

# Read the slow corner
set_thread_count $threads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads, probes and clock gates out of inferred logic
# Pads would otherwise serve as buffers, and the instantiated clock gates stay as written.
set_dont_use {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers as written
# The sign-off RTL check pairs registers by name, so none may be merged, inverted or dropped.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read and link the design
read_rtl -top $top {*}$files
link_design $top

# Keep every pad and clock gate
# Supply pads and the scan pads have no logic behind them until the chains are stitched.
set_dont_touch [get_cells -hierarchical u_pad_*]
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_mux]

read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages for the equivalence check
# They only guide the checker, and the netlist is the same with or without them.
set options {-effort high}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$options
report_results
write_netlist -flat $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
report_cell_usage > $out/cell_usage.rpt

# Report the paths into chosen endpoints
# SYNTH_PATH_ENDS holds pin patterns, such as *u_nco.phase*/D. The end report has one line an endpoint, the
# full one the worst path.
if {[info exists ::env(SYNTH_PATH_ENDS)] && $::env(SYNTH_PATH_ENDS) ne ""} {
    set ends [get_pins -hierarchical $::env(SYNTH_PATH_ENDS)]
    report_checks -path_count 1000 -to $ends -format end > $out/path_ends.rpt
    report_checks -to $ends > $out/path_worst.rpt
}
