name,figure,value
lomnica_clu-base,bench_cycles,22148
lomnica_clu-base,bench_hits_per_cycle,0.9999
lomnica_clu-base,bench_peak_buckets,21
lomnica_clu-base,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu-base,bench_sparse_hits_per_cycle,0.9991
lomnica_clu-base,cell_area_um2,575777
lomnica_clu-base,core_area_um2,2.6255e+06
lomnica_clu-base,die_area_um2,2.70448e+06
lomnica_clu-base,excepted_endpoints,1562
lomnica_clu-base,exceptions,18
lomnica_clu-base,hold_slack_ns,0.092984
lomnica_clu-base,max_delays_ns,12.5
lomnica_clu-base,period_ns,12.5
lomnica_clu-base,power_mw,76.8352
lomnica_clu-base,setup_slack_ns,1.12958
lomnica_clu-base,synth_cells,35065
lomnica_clu-base,timed_endpoints,50880
lomnica_clu-base,wire_length_um,2.46011e+06
lomnica_clu-eco,bench_cycles,22148
lomnica_clu-eco,bench_hits_per_cycle,0.9999
lomnica_clu-eco,bench_peak_buckets,21
lomnica_clu-eco,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu-eco,bench_sparse_hits_per_cycle,0.9991
lomnica_clu-eco,cell_area_um2,576676
lomnica_clu-eco,core_area_um2,2.6255e+06
lomnica_clu-eco,die_area_um2,2.70448e+06
lomnica_clu-eco,excepted_endpoints,1562
lomnica_clu-eco,exceptions,18
lomnica_clu-eco,hold_slack_ns,0.099749
lomnica_clu-eco,max_delays_ns,12.5
lomnica_clu-eco,period_ns,12.5
lomnica_clu-eco,power_mw,77.7367
lomnica_clu-eco,setup_slack_ns,0.920156
lomnica_clu-eco,synth_cells,35065
lomnica_clu-eco,timed_endpoints,50880
lomnica_clu-eco,wire_length_um,2.46218e+06
lomnica_clu-metal,bench_cycles,22148
lomnica_clu-metal,bench_hits_per_cycle,0.9999
lomnica_clu-metal,bench_peak_buckets,21
lomnica_clu-metal,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu-metal,bench_sparse_hits_per_cycle,0.9991
lomnica_clu-metal,cell_area_um2,587667
lomnica_clu-metal,core_area_um2,2.6255e+06
lomnica_clu-metal,die_area_um2,2.70448e+06
lomnica_clu-metal,excepted_endpoints,1562
lomnica_clu-metal,exceptions,18
lomnica_clu-metal,hold_slack_ns,0.101662
lomnica_clu-metal,max_delays_ns,12.5
lomnica_clu-metal,period_ns,12.5
lomnica_clu-metal,power_mw,95.8511
lomnica_clu-metal,setup_slack_ns,0.28537
lomnica_clu-metal,synth_cells,35282
lomnica_clu-metal,timed_endpoints,51266
lomnica_clu-metal,wire_length_um,2.67048e+06
