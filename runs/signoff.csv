name,figure,value
thornback,bench_abort_depth_db,39.4
thornback,bench_abort_idle_cycles,22
thornback,bench_cycles_per_sample,2
thornback,bench_estimate_latency_cycles,12
thornback,bench_lane_cycles_per_sample,27
thornback,bench_rx_latency_cycles,2
thornback,bench_update_cycles,17376
thornback,bench_write_spacing_cycles,23
thornback,cell_area_um2,13190.3
thornback,core_area_um2,35793.6
thornback,die_area_um2,37482
thornback,excepted_endpoints,344
thornback,exceptions,14
thornback,hold_slack_ns,0.006681
thornback,max_delays_ns,0.943
thornback,period_ns,0.943
thornback,power_mw,122.295
thornback,setup_slack_ns,0.002373
thornback,synth_cells,112299
thornback,timed_endpoints,47088
thornback,wire_length_um,595601
thornback_abort,bench_abort_depth_db,39.4
thornback_abort,bench_abort_idle_cycles,21
thornback_abort,bench_cycles_per_sample,2
thornback_abort,bench_estimate_latency_cycles,12
thornback_abort,bench_lane_cycles_per_sample,27
thornback_abort,bench_rx_latency_cycles,2
thornback_abort,bench_update_cycles,17370
thornback_abort,bench_write_spacing_cycles,18
thornback_abort,cell_area_um2,16700.6
thornback_abort,core_area_um2,35793.6
thornback_abort,die_area_um2,37482
thornback_abort,excepted_endpoints,344
thornback_abort,exceptions,14
thornback_abort,hold_slack_ns,0.00302
thornback_abort,max_delays_ns,0.943
thornback_abort,period_ns,0.943
thornback_abort,power_mw,128.561
thornback_abort,setup_slack_ns,0.014857
thornback_abort,synth_cells,106193
thornback_abort,timed_endpoints,45270
thornback_abort,wire_length_um,618828
thornback_eco,bench_abort_depth_db,39.4
thornback_eco,bench_abort_idle_cycles,22
thornback_eco,bench_cycles_per_sample,2
thornback_eco,bench_estimate_latency_cycles,12
thornback_eco,bench_lane_cycles_per_sample,27
thornback_eco,bench_rx_latency_cycles,2
thornback_eco,bench_update_cycles,17376
thornback_eco,bench_write_spacing_cycles,23
thornback_eco,cell_area_um2,17698.1
thornback_eco,core_area_um2,35793.6
thornback_eco,die_area_um2,37482
thornback_eco,excepted_endpoints,344
thornback_eco,exceptions,14
thornback_eco,hold_slack_ns,0.003023
thornback_eco,max_delays_ns,0.943
thornback_eco,period_ns,0.943
thornback_eco,power_mw,129.711
thornback_eco,setup_slack_ns,0.010055
thornback_eco,synth_cells,112299
thornback_eco,timed_endpoints,47088
thornback_eco,wire_length_um,642246
