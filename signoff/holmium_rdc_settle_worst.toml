include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc_fix.modes.toml", "signoff/holmium_rdc_settle.layout.toml", "signoff/holmium_rdc_settle_frozen.toml"]
name = "holmium_rdc-settle-worst"

# Worst-case current corner of the core supply
# Switching is analysed at 1.32 V with the fast cells, memories and pads, as for release 1.4 (power guide,
# Worst-case current corner).
[power]
corner = "fast_1p32V_m40C"
