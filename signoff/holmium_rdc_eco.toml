include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml"]
name = "holmium_rdc-eco"
design = "eco/design.json"

[files]
synth = "build/holmium_rdc_eco/synth/holmium_rdc.v"
odb = "build/holmium_rdc_eco/final/holmium_rdc.openroad.odb"
gds = "build/holmium_rdc_eco/final/holmium_rdc.gds"

# release 1.1's routed layout as the start of the change
[frozen]
start = "build/holmium_rdc/final/holmium_rdc.openroad.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The change is made on release 1.1's routed database, so the pad ring, the outline, every placed cell and the clock tree stay where they are."
