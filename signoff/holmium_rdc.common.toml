# Holmium-RDC sign-off settings shared by release 1.1 and its functional change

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

# every port in shift and capture, against the 40 ns test clock
# The specification gives the test modes no port budgets. Inputs change from 2.5 to 10 ns after the test
# clock's edge at its pad, clear of the clock insertion, and outputs are read 10 ns before the next edge.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [2.5, 10.0]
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
reason = "The board's 10 pF lies above each output pad's Liberty capacitance limit at the slow corner (2.6 pF for the 30 mA driver, 2.1 pF for 16 mA and 0.66 pF for 4 mA), while their delay tables reach 30, 15 and 10 pF, so each pad pin is held to its tables' range."

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the four chains are stitched after the first global placement."

# clock-domain crossings and asynchronous inputs
# pad reset in the function modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.stage1", "u_core.u_reset_sync.stage2", "u_core.u_capture.u_adc_reset_sync.stage1", "u_core.u_capture.u_adc_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "The pad reset asserts asynchronously and is released through a two-stage synchronizer in clk and one in adc_clk; case analysis on test_mode holds the bypass multiplexer on the synchronized reset."

# pad reset into the SPI frame logic
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host.u_spi.*"]
modes = ["func", "bist"]
reason = "The SPI frame logic has no reset synchronizer because spi_sclk runs only inside a frame, and a frame that is open when the pad reset ends is ignored until chip select next falls."

# pad reset in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the bypass multiplexer takes the pad reset straight to every register, so the tester holds it steady through shift and capture."

[[crossing]]
scheme = "synchroniser"
from = ["read_gate"]
reason = "An asynchronous pin from the drive, taken through a two-stage synchronizer in clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.write_gray", "u_core.u_capture.u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing at a time, each through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_fifo.overflow_toggle", "u_core.u_host.u_spi.read_toggle", "u_core.u_host.u_spi.write_toggle"]
reason = "Toggle requests, one change per event and events far apart, each through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_sequencer.capture_enable", "u_core.u_host.u_registers.capture_soft_reset"]
reason = "Register levels from clk into adc_clk, each through a two-stage synchronizer before the adc_clk gate and the adc-side clear."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.memory"]
reason = "FIFO words, read only at addresses that the synchronized write pointer shows as written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.read_address", "u_core.u_host.u_spi.write_address", "u_core.u_host.u_spi.write_data"]
reason = "Held SPI words, taken in clk only after their synchronized toggle changes, and stable for at least 16 spi_sclk periods after it."

[[crossing]]
scheme = "other"
from = ["u_core.u_host.u_registers.read_word"]
reason = "The held read word is written in clk within eight clk cycles (60 ns) after command edge 7 and loaded into the SPI shift register at edge 15, 320 ns later, so it is stable when spi_sclk takes it; the bench-crossings assertion checks that it does not change between its write and the load in every read at 40 ns."

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_host.u_spi.frame_allowed"]
reason = "Chip select, and the frame enable that its falling edge sets, clear the SPI frame logic asynchronously; spi_sclk does not run while either clears it, so no edge meets the release."


# the kit's extra DRC rules run on one core; a release of this size leaves them out too
[decks]
extra_rules = false

[power]
workload = "test=workload"
mode = "func"
# the sustained read alone, without reset, programming and drain
from_ns = "read_start_ns"
to_ns = "read_end_ns"
