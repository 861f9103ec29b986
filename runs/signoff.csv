name,figure,value
holmium_rdc,bench_bits_per_cycle,1.4252
holmium_rdc,bench_capacity_bits_per_cycle,1.4996
holmium_rdc,bench_cycles,19712
holmium_rdc,bench_idle_end_ns,92985
holmium_rdc,bench_idle_start_ns,62986
holmium_rdc,bench_read_end_ns,141278
holmium_rdc,bench_read_start_ns,49362
holmium_rdc,cell_area_um2,570429
holmium_rdc,core_area_um2,2.02951e+06
holmium_rdc,die_area_um2,5.1984e+06
holmium_rdc,excepted_endpoints,1692
holmium_rdc,exceptions,26
holmium_rdc,hold_slack_ns,0.118591
holmium_rdc,max_delays_ns,7.5
holmium_rdc,multicycles,1
holmium_rdc,period_ns,7.5
holmium_rdc,power_mw,81.3824
holmium_rdc,setup_slack_ns,0.890706
holmium_rdc,synth_cells,30600
holmium_rdc,timed_endpoints,45205
holmium_rdc,wire_length_um,1.70384e+06
