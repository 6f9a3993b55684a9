name,figure,value
tmc_top,bench_event_interval_cycles,150
tmc_top,bench_latency_cycles,199
tmc_top,bench_pairs_per_event,144
tmc_top,bench_traffic_end_ns,17325
tmc_top,bench_traffic_start_ns,13676
tmc_top,cell_area_um2,7758.81
tmc_top,core_area_um2,24520.9
tmc_top,die_area_um2,25376.5
tmc_top,excepted_endpoints,2146
tmc_top,exceptions,16
tmc_top,hold_slack_ns,0.000846
tmc_top,max_delays_ns,1
tmc_top,period_ns,1
tmc_top,power_mw,74.5071
tmc_top,setup_slack_ns,0.052721
tmc_top,synth_cells,38763
tmc_top,timed_endpoints,50654
tmc_top,wire_length_um,333481
