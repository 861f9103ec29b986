# Release 1.3's layout, shared by its configurations

# as for release 1.2, whose multipliers the layout keeps
patience = 3
design = "metal/design.json"

[files]
synth = "build/holmium_rdc_metal/synth/holmium_rdc.v"
odb = "build/holmium_rdc_metal/final/holmium_rdc.openroad.odb"
gds = "build/holmium_rdc_metal/final/holmium_rdc.gds"

# release 1.2's routed layout as the start of the change
[frozen]
start = "build/holmium_rdc_eco/final/holmium_rdc.openroad.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_24_dfrbpq_7"]
reason = "The change is wired from release 1.2's spare cells on Metal1 to Metal4, so every cell, the base layers, the clock tree's cells and the layers from Via4 up stay as they are. The spare flip-flop spare_24_dfrbpq_7 holds HANGUP's done bit, so its clock pin leaves its tie net for the leaf net that clocks FALSE_LOCK and it becomes a new sink of the clock tree."

# Hand-off views of the metal-only layout, built by make metal-views
[[rebuilt]]
committed = "views/metal/holmium_rdc.lef"
built = "build/holmium_rdc_metal/views/holmium_rdc.lef"

[[rebuilt]]
committed = "views/metal/holmium_rdc_slow.lib"
built = "build/holmium_rdc_metal/views/holmium_rdc_slow.lib"

[[rebuilt]]
committed = "views/metal/holmium_rdc_typ.lib"
built = "build/holmium_rdc_metal/views/holmium_rdc_typ.lib"

[[rebuilt]]
committed = "views/metal/holmium_rdc_fast.lib"
built = "build/holmium_rdc_metal/views/holmium_rdc_fast.lib"
