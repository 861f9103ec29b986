# Memory test mode, with the memory test select timed

source constraints/clocks_func.sdc

# Hold test and scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the memory test select free
# The controller raises the select and issues its first March write on the same clock edge, so the wrappers'
# input registers take multiplexer outputs that follow the select one cycle later. Both select edges are
# timed here as single-cycle paths, together with the function and memory test paths through the
# multiplexers, which share the one clock.

source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
