name,figure,value
holmium_rdc,bench_bits_per_cycle,1.4252
holmium_rdc,bench_capacity_bits_per_cycle,1.5002
holmium_rdc,bench_cycles,20428
holmium_rdc,bench_full_capacity_bits_per_cycle,2
holmium_rdc,bench_idle_end_ns,98348
holmium_rdc,bench_idle_start_ns,68354
holmium_rdc,bench_read_end_ns,146638
holmium_rdc,bench_read_start_ns,54724
holmium_rdc,cell_area_um2,607046
holmium_rdc,core_area_um2,2.08138e+06
holmium_rdc,die_area_um2,4.80925e+06
holmium_rdc,excepted_endpoints,1716
holmium_rdc,exceptions,26
holmium_rdc,hold_slack_ns,0.136161
holmium_rdc,max_delays_ns,7.5
holmium_rdc,multicycles,1
holmium_rdc,period_ns,7.5
holmium_rdc,power_mw,80.3546
holmium_rdc,setup_slack_ns,0.198747
holmium_rdc,synth_cells,32410
holmium_rdc,timed_endpoints,48013
holmium_rdc,wire_length_um,1.86175e+06
holmium_rdc-eco,bench_bits_per_cycle,1.4252
holmium_rdc-eco,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-eco,bench_cycles,20428
holmium_rdc-eco,bench_full_capacity_bits_per_cycle,2
holmium_rdc-eco,bench_idle_end_ns,98348
holmium_rdc-eco,bench_idle_start_ns,68354
holmium_rdc-eco,bench_read_end_ns,146638
holmium_rdc-eco,bench_read_start_ns,54724
holmium_rdc-eco,cell_area_um2,623633
holmium_rdc-eco,core_area_um2,2.08138e+06
holmium_rdc-eco,die_area_um2,4.80925e+06
holmium_rdc-eco,excepted_endpoints,1720
holmium_rdc-eco,exceptions,26
holmium_rdc-eco,hold_slack_ns,0.125704
holmium_rdc-eco,max_delays_ns,7.5
holmium_rdc-eco,multicycles,1
holmium_rdc-eco,period_ns,7.5
holmium_rdc-eco,power_mw,81.3398
holmium_rdc-eco,setup_slack_ns,0.163292
holmium_rdc-eco,synth_cells,33087
holmium_rdc-eco,timed_endpoints,48239
holmium_rdc-eco,wire_length_um,1.93127e+06
holmium_rdc-fix,bench_bits_per_cycle,1.4252
holmium_rdc-fix,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-fix,bench_cycles,20428
holmium_rdc-fix,bench_full_capacity_bits_per_cycle,2
holmium_rdc-fix,bench_idle_end_ns,98348
holmium_rdc-fix,bench_idle_start_ns,68354
holmium_rdc-fix,bench_read_end_ns,146638
holmium_rdc-fix,bench_read_start_ns,54724
holmium_rdc-fix,cell_area_um2,637912
holmium_rdc-fix,core_area_um2,2.08138e+06
holmium_rdc-fix,die_area_um2,4.80925e+06
holmium_rdc-fix,excepted_endpoints,2536
holmium_rdc-fix,exceptions,27
holmium_rdc-fix,hold_slack_ns,0.117391
holmium_rdc-fix,max_delays_ns,7.5
holmium_rdc-fix,multicycles,3
holmium_rdc-fix,period_ns,7.5
holmium_rdc-fix,power_mw,76.9032
holmium_rdc-fix,setup_slack_ns,0.133473
holmium_rdc-fix,synth_cells,33346
holmium_rdc-fix,timed_endpoints,48235
holmium_rdc-fix,wire_length_um,1.97239e+06
holmium_rdc-fix-worst,bench_bits_per_cycle,1.4252
holmium_rdc-fix-worst,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-fix-worst,bench_cycles,20428
holmium_rdc-fix-worst,bench_full_capacity_bits_per_cycle,2
holmium_rdc-fix-worst,bench_idle_end_ns,98348
holmium_rdc-fix-worst,bench_idle_start_ns,68354
holmium_rdc-fix-worst,bench_read_end_ns,146638
holmium_rdc-fix-worst,bench_read_start_ns,54724
holmium_rdc-fix-worst,cell_area_um2,637912
holmium_rdc-fix-worst,core_area_um2,2.08138e+06
holmium_rdc-fix-worst,die_area_um2,4.80925e+06
holmium_rdc-fix-worst,excepted_endpoints,2536
holmium_rdc-fix-worst,exceptions,27
holmium_rdc-fix-worst,hold_slack_ns,0.117391
holmium_rdc-fix-worst,max_delays_ns,7.5
holmium_rdc-fix-worst,multicycles,3
holmium_rdc-fix-worst,period_ns,7.5
holmium_rdc-fix-worst,power_mw,93.5966
holmium_rdc-fix-worst,setup_slack_ns,0.133473
holmium_rdc-fix-worst,synth_cells,33346
holmium_rdc-fix-worst,timed_endpoints,48235
holmium_rdc-fix-worst,wire_length_um,1.97239e+06
holmium_rdc-metal,bench_bits_per_cycle,1.4252
holmium_rdc-metal,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-metal,bench_cycles,20428
holmium_rdc-metal,bench_full_capacity_bits_per_cycle,2
holmium_rdc-metal,bench_idle_end_ns,98348
holmium_rdc-metal,bench_idle_start_ns,68354
holmium_rdc-metal,bench_read_end_ns,146638
holmium_rdc-metal,bench_read_start_ns,54724
holmium_rdc-metal,cell_area_um2,623633
holmium_rdc-metal,core_area_um2,2.08138e+06
holmium_rdc-metal,die_area_um2,4.80925e+06
holmium_rdc-metal,excepted_endpoints,1720
holmium_rdc-metal,exceptions,26
holmium_rdc-metal,hold_slack_ns,0.125706
holmium_rdc-metal,max_delays_ns,7.5
holmium_rdc-metal,multicycles,1
holmium_rdc-metal,period_ns,7.5
holmium_rdc-metal,power_mw,81.3521
holmium_rdc-metal,setup_slack_ns,0.161654
holmium_rdc-metal,synth_cells,33048
holmium_rdc-metal,timed_endpoints,48247
holmium_rdc-metal,wire_length_um,1.9334e+06
holmium_rdc-metal-worst,bench_bits_per_cycle,1.4252
holmium_rdc-metal-worst,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-metal-worst,bench_cycles,20428
holmium_rdc-metal-worst,bench_full_capacity_bits_per_cycle,2
holmium_rdc-metal-worst,bench_idle_end_ns,98348
holmium_rdc-metal-worst,bench_idle_start_ns,68354
holmium_rdc-metal-worst,bench_read_end_ns,146638
holmium_rdc-metal-worst,bench_read_start_ns,54724
holmium_rdc-metal-worst,cell_area_um2,623633
holmium_rdc-metal-worst,core_area_um2,2.08138e+06
holmium_rdc-metal-worst,die_area_um2,4.80925e+06
holmium_rdc-metal-worst,excepted_endpoints,1720
holmium_rdc-metal-worst,exceptions,26
holmium_rdc-metal-worst,hold_slack_ns,0.125706
holmium_rdc-metal-worst,max_delays_ns,7.5
holmium_rdc-metal-worst,multicycles,1
holmium_rdc-metal-worst,period_ns,7.5
holmium_rdc-metal-worst,power_mw,99.7248
holmium_rdc-metal-worst,setup_slack_ns,0.161654
holmium_rdc-metal-worst,synth_cells,33048
holmium_rdc-metal-worst,timed_endpoints,48247
holmium_rdc-metal-worst,wire_length_um,1.9334e+06
holmium_rdc-pads,bench_bits_per_cycle,1.4252
holmium_rdc-pads,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-pads,bench_cycles,20428
holmium_rdc-pads,bench_full_capacity_bits_per_cycle,2
holmium_rdc-pads,bench_idle_end_ns,98348
holmium_rdc-pads,bench_idle_start_ns,68354
holmium_rdc-pads,bench_read_end_ns,146638
holmium_rdc-pads,bench_read_start_ns,54724
holmium_rdc-pads,cell_area_um2,625166
holmium_rdc-pads,core_area_um2,2.08138e+06
holmium_rdc-pads,die_area_um2,4.80925e+06
holmium_rdc-pads,excepted_endpoints,1720
holmium_rdc-pads,exceptions,26
holmium_rdc-pads,hold_slack_ns,0.12545
holmium_rdc-pads,max_delays_ns,7.5
holmium_rdc-pads,multicycles,1
holmium_rdc-pads,period_ns,7.5
holmium_rdc-pads,power_mw,75.1373
holmium_rdc-pads,setup_slack_ns,0.169268
holmium_rdc-pads,synth_cells,33145
holmium_rdc-pads,timed_endpoints,48247
holmium_rdc-pads,wire_length_um,1.9328e+06
holmium_rdc-pads-worst,bench_bits_per_cycle,1.4252
holmium_rdc-pads-worst,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-pads-worst,bench_cycles,20428
holmium_rdc-pads-worst,bench_full_capacity_bits_per_cycle,2
holmium_rdc-pads-worst,bench_idle_end_ns,98348
holmium_rdc-pads-worst,bench_idle_start_ns,68354
holmium_rdc-pads-worst,bench_read_end_ns,146638
holmium_rdc-pads-worst,bench_read_start_ns,54724
holmium_rdc-pads-worst,cell_area_um2,625166
holmium_rdc-pads-worst,core_area_um2,2.08138e+06
holmium_rdc-pads-worst,die_area_um2,4.80925e+06
holmium_rdc-pads-worst,excepted_endpoints,1720
holmium_rdc-pads-worst,exceptions,26
holmium_rdc-pads-worst,hold_slack_ns,0.12545
holmium_rdc-pads-worst,max_delays_ns,7.5
holmium_rdc-pads-worst,multicycles,1
holmium_rdc-pads-worst,period_ns,7.5
holmium_rdc-pads-worst,power_mw,91.4478
holmium_rdc-pads-worst,setup_slack_ns,0.169268
holmium_rdc-pads-worst,synth_cells,33145
holmium_rdc-pads-worst,timed_endpoints,48247
holmium_rdc-pads-worst,wire_length_um,1.9328e+06
holmium_rdc-settle,bench_bits_per_cycle,1.4252
holmium_rdc-settle,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-settle,bench_cycles,20428
holmium_rdc-settle,bench_full_capacity_bits_per_cycle,2
holmium_rdc-settle,bench_idle_end_ns,98348
holmium_rdc-settle,bench_idle_start_ns,68354
holmium_rdc-settle,bench_read_end_ns,146638
holmium_rdc-settle,bench_read_start_ns,54724
holmium_rdc-settle,cell_area_um2,638798
holmium_rdc-settle,core_area_um2,2.08138e+06
holmium_rdc-settle,die_area_um2,4.80925e+06
holmium_rdc-settle,excepted_endpoints,2544
holmium_rdc-settle,exceptions,27
holmium_rdc-settle,hold_slack_ns,0.117475
holmium_rdc-settle,max_delays_ns,7.5
holmium_rdc-settle,multicycles,3
holmium_rdc-settle,period_ns,7.5
holmium_rdc-settle,power_mw,76.9643
holmium_rdc-settle,setup_slack_ns,0.127217
holmium_rdc-settle,synth_cells,33502
holmium_rdc-settle,timed_endpoints,48271
holmium_rdc-settle,wire_length_um,1.97816e+06
holmium_rdc-settle-worst,bench_bits_per_cycle,1.4252
holmium_rdc-settle-worst,bench_capacity_bits_per_cycle,1.5002
holmium_rdc-settle-worst,bench_cycles,20428
holmium_rdc-settle-worst,bench_full_capacity_bits_per_cycle,2
holmium_rdc-settle-worst,bench_idle_end_ns,98348
holmium_rdc-settle-worst,bench_idle_start_ns,68354
holmium_rdc-settle-worst,bench_read_end_ns,146638
holmium_rdc-settle-worst,bench_read_start_ns,54724
holmium_rdc-settle-worst,cell_area_um2,638798
holmium_rdc-settle-worst,core_area_um2,2.08138e+06
holmium_rdc-settle-worst,die_area_um2,4.80925e+06
holmium_rdc-settle-worst,excepted_endpoints,2544
holmium_rdc-settle-worst,exceptions,27
holmium_rdc-settle-worst,hold_slack_ns,0.117475
holmium_rdc-settle-worst,max_delays_ns,7.5
holmium_rdc-settle-worst,multicycles,3
holmium_rdc-settle-worst,period_ns,7.5
holmium_rdc-settle-worst,power_mw,93.6698
holmium_rdc-settle-worst,setup_slack_ns,0.127217
holmium_rdc-settle-worst,synth_cells,33502
holmium_rdc-settle-worst,timed_endpoints,48271
holmium_rdc-settle-worst,wire_length_um,1.97816e+06
