# Modes of releases 1.1 to 1.4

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
