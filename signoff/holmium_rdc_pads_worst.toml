include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc.modes.toml", "signoff/holmium_rdc_pads.layout.toml", "signoff/holmium_rdc_pads_frozen.toml"]
name = "holmium_rdc-pads-worst"

# Worst-case current corner of the core supply
# Switching is analysed at 1.32 V with the fast cells, memories and pads, as for release 1.3 (power guide,
# Worst-case current corner).
[power]
corner = "fast_1p32V_m40C"
