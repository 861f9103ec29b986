# Memory test mode, with the memory test select timed

source constraints/clocks_func.sdc

# Hold test and scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the memory test select free
# Both select edges are timed here, together with the function and memory test paths through the
# multiplexers, which share the one clock.
source constraints/bist_select.sdc

# Give the select's paths two cycles
# The select rises one cycle ahead of the first March write and falls after the test's eight idle cycles,
# while the host still refuses preset accesses. Neither side of a memory wrapper asks for an access, and no
# memory reports a mismatch, in the cycle after it changes, which the wrappers and the test engine assert,
# so what the registers take in that cycle does not depend on the select.
set bist_select_register [get_cells -of_objects $bist_select]
set_multicycle_path -setup 2 -from $bist_select_register
set_multicycle_path -hold 1 -from $bist_select_register

source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
