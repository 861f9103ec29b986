include = "signoff/holmium_rdc.limits.toml"
design = "design.json"

[files]
synth = "build/holmium_rdc/synth/holmium_rdc.v"
def = "build/holmium_rdc/final/holmium_rdc.def"
gds = "build/holmium_rdc/final/holmium_rdc.gds"

# pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_vga_gain_*/pad", "u_pad_dec_clk/pad", "u_pad_dec_data_*/pad", "u_pad_dec_valid/pad", "u_pad_scan_out_*/pad", "u_pad_spi_miso/pad", "u_pad_status/pad"]
reason = "The board's 10 pF lies above the output pad's Liberty capacitance limit (2.6 pF at the slow corner), while its delay tables reach 30 pF, so each pad pin is held to its tables' range."

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the four chains are stitched after the first global placement."

[power]
workload = "test=workload"
mode = "func"
