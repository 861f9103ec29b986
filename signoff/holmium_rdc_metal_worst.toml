include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc.modes.toml", "signoff/holmium_rdc_metal.layout.toml"]
name = "holmium_rdc-metal-worst"
# Worst-case current corner of the core supply
# Switching is analysed at 1.32 V, the highest voltage that the kit's libraries model for the 1.2 V supply,
# with the fast cells, memories and pads. Leakage at a 125 C junction is bounded apart, because no library
# is both fast and hot (power guide, Worst-case current corner).
[power]
corner = "fast_1p32V_m40C"

