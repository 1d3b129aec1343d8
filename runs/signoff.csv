name,figure,value
hist_part,bench_bank_updates_per_cycle,1
hist_part,bench_bist_cycles,10314
hist_part,bench_readout_cycles,4096
hist_part,bench_workload_end_ns,25202
hist_part,bench_workload_start_ns,16241
hist_part,cell_area_um2,583444
hist_part,core_area_um2,836518
hist_part,die_area_um2,1.50326e+06
hist_part,excepted_endpoints,0
hist_part,exceptions,7
hist_part,hold_slack_ns,0.074179
hist_part,period_ns,7.8125
hist_part,power_mw,34.8166
hist_part,setup_slack_ns,0.424534
hist_part,synth_cells,27983
hist_part,timed_endpoints,40903
hist_part,wire_length_um,2.02577e+06
hist_top,bench_bank_updates_per_cycle,1
hist_top,bench_bist_cycles,10314
hist_top,bench_readout_cycles,4096
hist_top,bench_workload_end_ns,25202
hist_top,bench_workload_start_ns,16241
hist_top,cell_area_um2,352315
hist_top,core_area_um2,1.20498e+06
hist_top,die_area_um2,7.70255e+06
hist_top,excepted_endpoints,9546
hist_top,exceptions,17
hist_top,hold_slack_ns,0.054083
hist_top,max_delays_ns,27.8125
hist_top,period_ns,7.8125
hist_top,power_mw,170.836
hist_top,setup_slack_ns,1.01931
hist_top,synth_cells,12059
hist_top,timed_endpoints,43848
hist_top,wire_length_um,2.28078e+06
