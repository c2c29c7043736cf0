name,figure,value
tfb_chip,bench_dac_interval_cycles,2
tfb_chip,bench_latency_cycles,28
tfb_chip,bench_latency_spread_cycles,0
tfb_chip,bench_turn_cycles,1024
tfb_chip,cell_area_um2,779111
tfb_chip,core_area_um2,2.36186e+06
tfb_chip,die_area_um2,5.37472e+06
tfb_chip,excepted_endpoints,2670
tfb_chip,exceptions,26
tfb_chip,hold_slack_ns,0.05012
tfb_chip,max_delays_ns,99.0908
tfb_chip,multicycles,1
tfb_chip,period_ns,7.2727
tfb_chip,power_mw,42.7589
tfb_chip,setup_slack_ns,0.008406
tfb_chip,synth_cells,40475
tfb_chip,timed_endpoints,21287
tfb_chip,wire_length_um,2.98742e+06
tfb_chip_eco1,bench_dac_interval_cycles,2
tfb_chip_eco1,bench_latency_cycles,28
tfb_chip_eco1,bench_latency_spread_cycles,0
tfb_chip_eco1,bench_turn_cycles,1024
tfb_chip_eco1,cell_area_um2,779111
tfb_chip_eco1,core_area_um2,2.36186e+06
tfb_chip_eco1,die_area_um2,5.37472e+06
tfb_chip_eco1,eco_nets_rerouted,77
tfb_chip_eco1,excepted_endpoints,2672
tfb_chip_eco1,exceptions,26
tfb_chip_eco1,hold_slack_ns,0.050254
tfb_chip_eco1,max_delays_ns,99.0908
tfb_chip_eco1,multicycles,1
tfb_chip_eco1,period_ns,7.2727
tfb_chip_eco1,power_mw,42.7778
tfb_chip_eco1,setup_slack_ns,0.008492
tfb_chip_eco1,synth_cells,40364
tfb_chip_eco1,timed_endpoints,21291
tfb_chip_eco1,wire_length_um,2.99002e+06
tfb_chip_eco2,bench_dac_interval_cycles,2
tfb_chip_eco2,bench_latency_cycles,28
tfb_chip_eco2,bench_latency_spread_cycles,0
tfb_chip_eco2,bench_turn_cycles,1024
tfb_chip_eco2,cell_area_um2,779111
tfb_chip_eco2,core_area_um2,2.36186e+06
tfb_chip_eco2,die_area_um2,5.37472e+06
tfb_chip_eco2,eco_nets_rerouted,69
tfb_chip_eco2,excepted_endpoints,2672
tfb_chip_eco2,exceptions,26
tfb_chip_eco2,hold_slack_ns,0.050245
tfb_chip_eco2,max_delays_ns,99.0908
tfb_chip_eco2,multicycles,1
tfb_chip_eco2,period_ns,7.2727
tfb_chip_eco2,power_mw,43.4184
tfb_chip_eco2,setup_slack_ns,0.008449
tfb_chip_eco2,synth_cells,40423
tfb_chip_eco2,timed_endpoints,21291
tfb_chip_eco2,wire_length_um,2.99095e+06
tfb_chip_t16,bench_dac_interval_cycles,2
tfb_chip_t16,bench_latency_cycles,28
tfb_chip_t16,bench_latency_spread_cycles,0
tfb_chip_t16,bench_turn_cycles,1024
tfb_chip_t16,cell_area_um2,860878
tfb_chip_t16,core_area_um2,2.67405e+06
tfb_chip_t16,die_area_um2,5.78816e+06
tfb_chip_t16,excepted_endpoints,2840
tfb_chip_t16,exceptions,26
tfb_chip_t16,hold_slack_ns,0.04901
tfb_chip_t16,max_delays_ns,99.0908
tfb_chip_t16,multicycles,1
tfb_chip_t16,period_ns,7.2727
tfb_chip_t16,power_mw,47.7728
tfb_chip_t16,setup_slack_ns,0.102059
tfb_chip_t16,synth_cells,43375
tfb_chip_t16,timed_endpoints,23008
tfb_chip_t16,wire_length_um,3.79503e+06
