# Read the written func constraints with the hand-off netlist and the slow SPEF in OpenSTA
# This shows that the views' SDC stands alone: plain SDC on the netlist's ports and pins, read by a
# timer other than the router's. It prints the worst setup and hold slack of the func mode.
# Environment: VIEWS, the views folder; PDK_ROOT.

set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}
read_verilog $views/holmium_rdc.v
link_design holmium_rdc
read_spef $views/holmium_rdc_slow.spef
read_sdc $views/holmium_rdc_func.sdc
set registers [llength [all_registers -edge_triggered]]
puts "view sdc: [llength [all_clocks]] clocks, $registers registers"
puts "view sdc: worst setup slack [format %.3f [worst_slack -max]] ns"
puts "view sdc: worst hold slack [format %.3f [worst_slack -min]] ns"
exit
