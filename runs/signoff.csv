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
tmc_top_h8,bench_event_interval_cycles,150
tmc_top_h8,bench_latency_cycles,201
tmc_top_h8,bench_pairs_per_event,144
tmc_top_h8,bench_traffic_end_ns,19887
tmc_top_h8,bench_traffic_start_ns,16236
tmc_top_h8,cell_area_um2,8654.72
tmc_top_h8,core_area_um2,27301.6
tmc_top_h8,die_area_um2,28203.8
tmc_top_h8,excepted_endpoints,2184
tmc_top_h8,exceptions,16
tmc_top_h8,hold_slack_ns,0.001336
tmc_top_h8,max_delays_ns,1
tmc_top_h8,period_ns,1
tmc_top_h8,power_mw,83.7415
tmc_top_h8,setup_slack_ns,0.054849
tmc_top_h8,synth_cells,42779
tmc_top_h8,timed_endpoints,55530
tmc_top_h8,wire_length_um,381299
