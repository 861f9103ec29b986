# Clock-domain crossings and asynchronous inputs

# Bound the ADC words and the capture enable between adc_clk and clk.
# The FIFO pointers cross in Gray code through two-stage synchronizers, so one core period keeps
# the skew between pointer bits below one synchronizer cycle.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# Bound the SPI held words, the toggle request and the held read word between spi_sclk and clk.
# The held word is stable for at least 16 spi_sclk periods before the toggle is seen in clk.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# Bound the frame enable into the SPI frame logic, which it clears asynchronously.
# Chip select falls at least one spi_sclk period before the first edge of a frame.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]

# Bound the pad reset and the read gate, which are asynchronous to every clock.
# Both enter through two-stage synchronizers, and the SPI frame logic is cleared asynchronously.
set asynchronous_inputs [get_ports {rst_n read_gate}]
set_input_delay 0.0 -clock clk $asynchronous_inputs
set_max_delay 7.5 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
