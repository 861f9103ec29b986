# Port budgets in test modes

# Every port on the test clock
# The test clock reaches every register through the clock muxes, so each input and output is timed
# against it, the reset and the read gate included.
set core_outside [list -clock clk]
set test_inputs [get_ports {rst_n read_gate adc_data[*] spi_cs_n spi_mosi scan_in[*]}]
set test_outputs [get_ports {vga_gain[*] dec_clk dec_data[*] dec_valid spi_miso status scan_out[*]}]
# Inputs change from 2.5 ns after the test clock's edge at its pad, so that they do not race the clock
# insertion (about 1.9 ns at the slow corner) into the registers.
set_input_delay {*}$core_outside -max 10.0 $test_inputs
set_input_delay {*}$core_outside -min 2.5 $test_inputs
set_output_delay {*}$core_outside -max 10.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
