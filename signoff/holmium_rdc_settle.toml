include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc_fix.modes.toml", "signoff/holmium_rdc_settle.layout.toml", "signoff/holmium_rdc_settle_frozen.toml"]
name = "holmium_rdc-settle"
