name,figure,value
tmc_top,bench_event_interval_cycles,150
tmc_top,bench_latency_cycles,199
tmc_top,bench_pairs_per_event,144
tmc_top,bench_traffic_end_ns,17325
tmc_top,bench_traffic_start_ns,13676
tmc_top,cell_area_um2,7832.32
tmc_top,core_area_um2,24520.9
tmc_top,die_area_um2,25376.5
tmc_top,excepted_endpoints,2120
tmc_top,exceptions,16
tmc_top,hold_slack_ns,0.002316
tmc_top,max_delays_ns,1
tmc_top,period_ns,1
tmc_top,power_mw,74.8045
tmc_top,setup_slack_ns,0.054428
tmc_top,synth_cells,38755
tmc_top,timed_endpoints,50747
tmc_top,wire_length_um,343663
tmc_top_h8,bench_event_interval_cycles,150
tmc_top_h8,bench_latency_cycles,201
tmc_top_h8,bench_pairs_per_event,144
tmc_top_h8,bench_traffic_end_ns,19887
tmc_top_h8,bench_traffic_start_ns,16236
tmc_top_h8,cell_area_um2,8626.96
tmc_top_h8,core_area_um2,27301.6
tmc_top_h8,die_area_um2,28203.8
tmc_top_h8,excepted_endpoints,2154
tmc_top_h8,exceptions,16
tmc_top_h8,hold_slack_ns,0.000586
tmc_top_h8,max_delays_ns,1
tmc_top_h8,period_ns,1
tmc_top_h8,power_mw,83.421
tmc_top_h8,setup_slack_ns,0.078585
tmc_top_h8,synth_cells,42960
tmc_top_h8,timed_endpoints,55637
tmc_top_h8,wire_length_um,374707
