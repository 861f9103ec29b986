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

# Propagate the forwarded clock
# Behind the tree its edge at the port is traced from the clk pad through the divider and the output pad.
set_propagated_clock [get_clocks dec_clk]

# Estimate the clock latencies until the tree is built
# Before the tree clk is ideal, and the timer traces no latency into a clock generated from an ideal master,
# so dec_clk would reach its port at 0 ns while the forwarded data pass their 4.3 ns output pads. The dec_clk
# estimate is the rising edge at the slow corner, from the Liberty views on the clock tree stage of run r18:
#   clk insertion at the divider          1.79 ns  (1.883 ns late-derated, registers 1.874 to 1.983 ns)
#   divider sg13g2_sdfrbpq_1, CLK to Q    1.10 ns  into 0.19 pF
#   pad sg13g2_IOPadOut30mA, c2p to pad   4.85 ns  from a 1.59 ns edge into 10 pF
# The 5% derates do not act on a latency, so its early and late values carry them. clk takes the middle of
# r18's insertion, so the port registers launch about as long after the divider as they do behind the tree.
# The fast corner gets the same values, which is optimistic for its setup and pessimistic for its hold.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set clk_insertion 1.93
    set dec_clk_latency [expr {1.79 + 1.10 + 4.85}]
    set_clock_latency $clk_insertion [get_clocks clk]
    set_clock_latency -source -early [expr {0.95 * $dec_clk_latency}] [get_clocks dec_clk]
    set_clock_latency -source -late [expr {1.05 * $dec_clk_latency}] [get_clocks dec_clk]
} else {
    # Drop the estimate of an earlier read in the same session
    # A read adds to the constraints in force, and a source latency left on dec_clk would replace the traced one.
    unset_clock_latency [get_clocks clk]
    unset_clock_latency -source [get_clocks dec_clk]
}

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
