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

# scan capture: test_mode 1 and scan_en 0, with clk at the shift rate driving every domain
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SPI frame start
# One flop takes the falling edge of spi_cs_n, so that a pad reset ending inside a frame keeps the frame
# logic clear until chip select next rises; chip select changes at most once per SPI clock period.
[[timing.clock]]
name = ["spi_cs_n"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# scan capture at the shift rate
# Capture pulses come from the tester at 25 MHz, like the shift clock.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# scan ports outside shift
# They carry no function in these modes; the budgets are the constraints' own, one core period less the pads.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 1.0]

# every port in shift, against the 40 ns shift clock
# The specification gives shift no port budgets; a quarter of the shift period is kept on each side.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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
