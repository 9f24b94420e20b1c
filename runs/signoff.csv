name,figure,value
thornback,bench_cycles_per_sample,2
thornback,bench_estimate_latency_cycles,12
thornback,bench_rx_latency_cycles,2
thornback,bench_update_cycles,19404
thornback,cell_area_um2,12395.2
thornback,core_area_um2,41934.8
thornback,die_area_um2,43759.2
thornback,excepted_endpoints,344
thornback,exceptions,14
thornback,hold_slack_ns,-0.02132
thornback,max_delays_ns,0.943
thornback,period_ns,0.943
thornback,power_mw,118.821
thornback,setup_slack_ns,0.003562
thornback,synth_cells,106144
thornback,timed_endpoints,45248
thornback,wire_length_um,592316
