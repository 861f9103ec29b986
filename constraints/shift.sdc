# Scan shift mode

source constraints/clocks_test.sdc

# Shift through the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the SPI chip select inactive
# Test mode bypasses the frame enable that chip select clocks, and that flop is outside the chains.
set_case_analysis 1 [get_ports spi_cs_n]

source constraints/electrical.sdc
source constraints/ports_test.sdc
