# Holmium-RDC limits

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 instances planned, with a ceiling at twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times the sustained read's power, which is 1.6% at the power that this check simulates
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# one core period on every crossing and asynchronous input
max_delay_ns = 7.5

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks in function and memory test
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["dec_clk"]
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz, where the forwarded clock divides the shift clock by two
[[timing.clock]]
name = ["dec_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# ADC bus against adc_clk
[[timing.port]]
name = ["adc_data*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

# decision bus, gain code and status against the forwarded dec_clk
[[timing.port]]
name = ["dec_data*", "dec_valid", "vga_gain*", "status"]
modes = ["func", "bist"]
output_ns = [-1.0, 6.0]
load_ff = 10000.0

# SPI against spi_sclk
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

# board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# sustained read: 190 Mb/s at 133.33 MHz is 1.425 bits a cycle, less the edges of the measured window
[[goal]]
figure = "bench_bits_per_cycle"
min = 1.42

# outline at RTL freeze: core at 52% starting utilization inside a 71-pad ring, 2,280 um square
[[goal]]
figure = "die_area_um2"
max = 5198400
