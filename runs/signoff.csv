name,figure,value
lomnica_clu-base,bench_cycles,22102
lomnica_clu-base,bench_hits_per_cycle,0.9999
lomnica_clu-base,bench_peak_buckets,20
lomnica_clu-base,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu-base,bench_sparse_hits_per_cycle,0.9991
lomnica_clu-base,cell_area_um2,581090
lomnica_clu-base,core_area_um2,2.6255e+06
lomnica_clu-base,die_area_um2,2.70448e+06
lomnica_clu-base,excepted_endpoints,1692
lomnica_clu-base,exceptions,18
lomnica_clu-base,hold_slack_ns,0.08008
lomnica_clu-base,max_delays_ns,12.5
lomnica_clu-base,period_ns,12.5
lomnica_clu-base,power_mw,79.0627
lomnica_clu-base,setup_slack_ns,1.55662
lomnica_clu-base,synth_cells,35710
lomnica_clu-base,timed_endpoints,51038
lomnica_clu-base,wire_length_um,2.54659e+06
lomnica_clu-eco,bench_cycles,22102
lomnica_clu-eco,bench_hits_per_cycle,0.9999
lomnica_clu-eco,bench_peak_buckets,20
lomnica_clu-eco,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu-eco,bench_sparse_hits_per_cycle,0.9991
lomnica_clu-eco,cell_area_um2,583301
lomnica_clu-eco,core_area_um2,2.6255e+06
lomnica_clu-eco,die_area_um2,2.70448e+06
lomnica_clu-eco,excepted_endpoints,1692
lomnica_clu-eco,exceptions,18
lomnica_clu-eco,hold_slack_ns,0.093814
lomnica_clu-eco,max_delays_ns,12.5
lomnica_clu-eco,period_ns,12.5
lomnica_clu-eco,power_mw,80.0972
lomnica_clu-eco,setup_slack_ns,1.54745
lomnica_clu-eco,synth_cells,35710
lomnica_clu-eco,timed_endpoints,51038
lomnica_clu-eco,wire_length_um,2.55222e+06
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
lomnica_clu_100-base,bench_cycles,22102
lomnica_clu_100-base,bench_hits_per_cycle,0.9999
lomnica_clu_100-base,bench_peak_buckets,20
lomnica_clu_100-base,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu_100-base,bench_sparse_hits_per_cycle,0.9991
lomnica_clu_100-base,cell_area_um2,581090
lomnica_clu_100-base,core_area_um2,2.6255e+06
lomnica_clu_100-base,die_area_um2,2.70448e+06
lomnica_clu_100-base,excepted_endpoints,1692
lomnica_clu_100-base,exceptions,18
lomnica_clu_100-base,hold_slack_ns,0.08008
lomnica_clu_100-base,max_delays_ns,12.5
lomnica_clu_100-base,period_ns,10
lomnica_clu_100-base,setup_slack_ns,0.615525
lomnica_clu_100-base,synth_cells,35710
lomnica_clu_100-base,timed_endpoints,51038
lomnica_clu_100-base,wire_length_um,2.54659e+06
lomnica_clu_100-eco,bench_cycles,22102
lomnica_clu_100-eco,bench_hits_per_cycle,0.9999
lomnica_clu_100-eco,bench_peak_buckets,20
lomnica_clu_100-eco,bench_quiet_half_hits_per_cycle,0.9926
lomnica_clu_100-eco,bench_sparse_hits_per_cycle,0.9991
lomnica_clu_100-eco,cell_area_um2,583301
lomnica_clu_100-eco,core_area_um2,2.6255e+06
lomnica_clu_100-eco,die_area_um2,2.70448e+06
lomnica_clu_100-eco,excepted_endpoints,1692
lomnica_clu_100-eco,exceptions,18
lomnica_clu_100-eco,hold_slack_ns,0.093814
lomnica_clu_100-eco,max_delays_ns,12.5
lomnica_clu_100-eco,period_ns,10
lomnica_clu_100-eco,setup_slack_ns,0.520076
lomnica_clu_100-eco,synth_cells,35710
lomnica_clu_100-eco,timed_endpoints,51038
lomnica_clu_100-eco,wire_length_um,2.55222e+06
