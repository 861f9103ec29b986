include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc.modes.toml", "signoff/holmium_rdc_metal.layout.toml"]
name = "holmium_rdc-metal"
