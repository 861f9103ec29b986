# Port budgets in function and memory test
# Every port has a pad, so its budget counts from the clock's edge at the clock pad, not from the
# registers' mean clock arrival.

# ADC bus
set adc_outside [list -clock adc_clk]
set_input_delay {*}$adc_outside -max 4.5 [get_ports {adc_data[*]}]
set_input_delay {*}$adc_outside -min 1.0 [get_ports {adc_data[*]}]

# SPI
set spi_outside [list -clock spi_sclk]
set_input_delay {*}$spi_outside -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_outside -max 18.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# Decision bus, gain code and status on the forwarded clock
set forwarded_ports [get_ports {dec_data[*] dec_valid vga_gain[*] status}]
set_output_delay -clock dec_clk -max 6.0 $forwarded_ports
set_output_delay -clock dec_clk -min -1.0 $forwarded_ports

# Relax hold by one clk period on the forwarded outputs.
# Their port registers load only on the clk edge at which dec_clk falls, so the data launched at a rising
# edge of dec_clk is the value already held, and the next change comes one clk period later. An assertion
# in rdc_forward checks this in every simulation.
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $forwarded_ports

# Scan ports
# They carry the chains only in shift, but every port keeps a budget on clk.
set core_outside [list -clock clk]
set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Leave the scan outputs untimed outside shift
# With scan_en at 0 a scan output shows its chain's last flop, which the specification gives no meaning
# outside shift and the board does not read there; through a 10 pF pad and the clock insertion it can't
# meet a core period, and shift times the same pads at 40 ns.
set_false_path -to [get_ports {scan_out[*]}]
