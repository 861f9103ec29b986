# Modes of releases 1.5 and 1.6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# memory test with the test select left free, so that its switching is timed at the function clock
[[mode]]
name = "bist"
sdc = ["fix/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture: test_mode 1 and scan_en 0, with clk at the shift rate driving every domain
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
