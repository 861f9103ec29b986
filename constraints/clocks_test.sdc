# Test clocks

# Core clock at the shift rate
# In test mode the clock muxes put clk on the ADC and SPI domains, and the clock gates are open.
create_clock -name clk -period 40.0 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
