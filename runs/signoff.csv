name,figure,value
tfb_chip,bench_dac_interval_cycles,2
tfb_chip,bench_latency_cycles,28
tfb_chip,bench_latency_spread_cycles,0
tfb_chip,bench_turn_cycles,1024
tfb_chip,cell_area_um2,755493
tfb_chip,core_area_um2,2.36186e+06
tfb_chip,die_area_um2,5.37472e+06
tfb_chip,excepted_endpoints,2546
tfb_chip,exceptions,26
tfb_chip,hold_slack_ns,0.042488
tfb_chip,max_delays_ns,99.0908
tfb_chip,multicycles,1
tfb_chip,period_ns,7.2727
tfb_chip,power_mw,40.7799
tfb_chip,setup_slack_ns,0.085186
tfb_chip,synth_cells,38963
tfb_chip,timed_endpoints,19741
tfb_chip,wire_length_um,2.82501e+06
tfb_chip_eco1,bench_dac_interval_cycles,2
tfb_chip_eco1,bench_latency_cycles,28
tfb_chip_eco1,bench_latency_spread_cycles,0
tfb_chip_eco1,bench_turn_cycles,1024
tfb_chip_eco1,cell_area_um2,755493
tfb_chip_eco1,core_area_um2,2.36186e+06
tfb_chip_eco1,die_area_um2,5.37472e+06
tfb_chip_eco1,eco_nets_rerouted,100
tfb_chip_eco1,excepted_endpoints,2548
tfb_chip_eco1,exceptions,26
tfb_chip_eco1,hold_slack_ns,0.042522
tfb_chip_eco1,max_delays_ns,99.0908
tfb_chip_eco1,multicycles,1
tfb_chip_eco1,period_ns,7.2727
tfb_chip_eco1,power_mw,40.7929
tfb_chip_eco1,setup_slack_ns,0.085107
tfb_chip_eco1,synth_cells,38664
tfb_chip_eco1,timed_endpoints,19745
tfb_chip_eco1,wire_length_um,2.82758e+06
tfb_chip_eco2,bench_dac_interval_cycles,2
tfb_chip_eco2,bench_latency_cycles,28
tfb_chip_eco2,bench_latency_spread_cycles,0
tfb_chip_eco2,bench_turn_cycles,1024
tfb_chip_eco2,cell_area_um2,755493
tfb_chip_eco2,core_area_um2,2.36186e+06
tfb_chip_eco2,die_area_um2,5.37472e+06
tfb_chip_eco2,eco_nets_rerouted,81
tfb_chip_eco2,excepted_endpoints,2548
tfb_chip_eco2,exceptions,26
tfb_chip_eco2,hold_slack_ns,0.042488
tfb_chip_eco2,max_delays_ns,99.0908
tfb_chip_eco2,multicycles,1
tfb_chip_eco2,period_ns,7.2727
tfb_chip_eco2,power_mw,41.4227
tfb_chip_eco2,setup_slack_ns,0.085217
tfb_chip_eco2,synth_cells,38723
tfb_chip_eco2,timed_endpoints,19745
tfb_chip_eco2,wire_length_um,2.82852e+06
tfb_chip_t16,bench_dac_interval_cycles,2
tfb_chip_t16,bench_latency_cycles,28
tfb_chip_t16,bench_latency_spread_cycles,0
tfb_chip_t16,bench_turn_cycles,1024
tfb_chip_t16,cell_area_um2,846797
tfb_chip_t16,core_area_um2,2.67405e+06
tfb_chip_t16,die_area_um2,5.78816e+06
tfb_chip_t16,excepted_endpoints,2682
tfb_chip_t16,exceptions,26
tfb_chip_t16,hold_slack_ns,0.04047
tfb_chip_t16,max_delays_ns,99.0908
tfb_chip_t16,multicycles,1
tfb_chip_t16,period_ns,7.2727
tfb_chip_t16,power_mw,45.2752
tfb_chip_t16,setup_slack_ns,0.086789
tfb_chip_t16,synth_cells,41786
tfb_chip_t16,timed_endpoints,21445
tfb_chip_t16,wire_length_um,3.61444e+06
