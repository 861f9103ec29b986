# Function mode

source constraints/clocks_func.sdc

# Hold test and scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bist_select.sdc

# Hold the memory test multiplexers on the function paths
set_case_analysis 0 $bist_select

source constraints/electrical.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
