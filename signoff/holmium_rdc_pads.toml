include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc.modes.toml", "signoff/holmium_rdc_pads.layout.toml", "signoff/holmium_rdc_pads_frozen.toml"]
name = "holmium_rdc-pads"
