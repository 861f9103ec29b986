# SDF of the final netlist at one corner

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_spef $::env(SDF_SPEF)

# Time the clock network from its real wires, as after the tree
set ::clock_tree_built 1
foreach sdc $::env(SDF_CONSTRAINTS) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
