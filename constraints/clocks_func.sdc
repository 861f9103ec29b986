# Function clocks

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]

# ADC clock
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]

# SPI clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# SPI frame start
# The frame enable flop takes the falling edge of spi_cs_n, so chip select clocks that flop alone.
create_clock -name spi_cs_n -period 40.0 [get_ports spi_cs_n]

# Forwarded decision clock
# The divider in the detector's output branch toggles on every clk edge and drives the dec_clk pad.
# The clock is defined on the output port, so the decision bus is timed against the clock that the board sees.
create_generated_clock -name dec_clk -source [get_ports clk] -divide_by 2 [get_ports dec_clk]

# Propagate the forwarded clock from the start
# Its edge at the port always includes the divider and the output pad, also before the tree is built.
set_propagated_clock [get_clocks dec_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
