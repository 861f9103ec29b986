name,figure,value
holmium_rdc,bench_bits_per_cycle,1.4252
holmium_rdc,bench_capacity_bits_per_cycle,1.5002
holmium_rdc,bench_cycles,20076
holmium_rdc,bench_full_capacity_bits_per_cycle,2
holmium_rdc,bench_idle_end_ns,95708
holmium_rdc,bench_idle_start_ns,65714
holmium_rdc,bench_read_end_ns,143998
holmium_rdc,bench_read_start_ns,52080
holmium_rdc,cell_area_um2,590429
holmium_rdc,core_area_um2,2.03764e+06
holmium_rdc,die_area_um2,4.80925e+06
holmium_rdc,excepted_endpoints,1712
holmium_rdc,exceptions,26
holmium_rdc,hold_slack_ns,0.091231
holmium_rdc,max_delays_ns,7.5
holmium_rdc,multicycles,1
holmium_rdc,period_ns,7.5
holmium_rdc,power_mw,82.7439
holmium_rdc,setup_slack_ns,0.484921
holmium_rdc,synth_cells,30618
holmium_rdc,timed_endpoints,45683
holmium_rdc,wire_length_um,1.80246e+06
