name,figure,value
hist_part,bench_bank_updates_per_cycle,1
hist_part,bench_bist_cycles,10314
hist_part,bench_readout_cycles,4096
hist_part,bench_workload_end_ns,25467
hist_part,bench_workload_start_ns,16501
hist_part,cell_area_um2,511109
hist_part,core_area_um2,721366
hist_part,die_area_um2,1.37906e+06
hist_part,excepted_endpoints,0
hist_part,exceptions,7
hist_part,hold_slack_ns,0.050857
hist_part,period_ns,7.8125
hist_part,power_mw,31.1734
hist_part,setup_slack_ns,0.413687
hist_part,synth_cells,23551
hist_part,timed_endpoints,36715
hist_part,wire_length_um,1.76606e+06
hist_top,bench_bank_updates_per_cycle,1
hist_top,bench_bist_cycles,10314
hist_top,bench_readout_cycles,4096
hist_top,bench_workload_end_ns,25467
hist_top,bench_workload_start_ns,16501
hist_top,cell_area_um2,370569
hist_top,core_area_um2,940792
hist_top,die_area_um2,6.9217e+06
hist_top,excepted_endpoints,9396
hist_top,exceptions,17
hist_top,hold_slack_ns,0.067879
hist_top,max_delays_ns,27.8125
hist_top,period_ns,7.8125
hist_top,power_mw,157.027
hist_top,setup_slack_ns,1.11666
hist_top,synth_cells,12122
hist_top,timed_endpoints,45703
hist_top,wire_length_um,2.26867e+06
hist_top_eco,bench_bank_updates_per_cycle,1
hist_top_eco,bench_bist_cycles,10314
hist_top_eco,bench_readout_cycles,4096
hist_top_eco,bench_workload_end_ns,25467
hist_top_eco,bench_workload_start_ns,16501
hist_top_eco,cell_area_um2,370578
hist_top_eco,core_area_um2,940792
hist_top_eco,die_area_um2,6.9217e+06
hist_top_eco,excepted_endpoints,9416
hist_top_eco,exceptions,17
hist_top_eco,hold_slack_ns,0.067786
hist_top_eco,max_delays_ns,27.8125
hist_top_eco,period_ns,7.8125
hist_top_eco,power_mw,157.027
hist_top_eco,setup_slack_ns,1.11668
hist_top_eco,synth_cells,12142
hist_top_eco,timed_endpoints,45713
hist_top_eco,wire_length_um,2.26892e+06
