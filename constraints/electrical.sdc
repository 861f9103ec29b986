# Loads, input edges and derates

# Board load on every output
set_load 10.0 [all_outputs]

# Board edges at the input pads
set_input_transition 0.5 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
