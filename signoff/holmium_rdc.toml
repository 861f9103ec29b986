include = ["signoff/holmium_rdc.limits.toml", "signoff/holmium_rdc.common.toml", "signoff/holmium_rdc.modes.toml"]
design = "design.json"

# the stage whose layout is judged: final, or place for an early look at logic checks
[vars]
stage = "final"

[files]
synth = "build/holmium_rdc/synth/holmium_rdc.v"
# the router's DEF read into an OpenROAD database with the pad and bond pad abstracts
odb = "build/holmium_rdc/$stage/holmium_rdc.openroad.odb"
gds = "build/holmium_rdc/final/holmium_rdc.gds"

# hand-off views kept in the repository, held to the ones that make views rebuilds from the final layout
[[rebuilt]]
committed = "views/holmium_rdc.lef"
built = "build/holmium_rdc/views/holmium_rdc.lef"

[[rebuilt]]
committed = "views/holmium_rdc_slow.lib"
built = "build/holmium_rdc/views/holmium_rdc_slow.lib"

[[rebuilt]]
committed = "views/holmium_rdc_typ.lib"
built = "build/holmium_rdc/views/holmium_rdc_typ.lib"

[[rebuilt]]
committed = "views/holmium_rdc_fast.lib"
built = "build/holmium_rdc/views/holmium_rdc_fast.lib"

