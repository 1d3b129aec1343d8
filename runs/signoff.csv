name,figure,value
hist_part,bench_bank_updates_per_cycle,1
hist_part,bench_bist_cycles,10314
hist_part,bench_readout_cycles,4096
hist_part,bench_workload_end_ns,25467
hist_part,bench_workload_start_ns,16501
hist_part,cell_area_um2,516483
hist_part,core_area_um2,721366
hist_part,die_area_um2,1.37906e+06
hist_part,excepted_endpoints,0
hist_part,exceptions,7
hist_part,hold_slack_ns,0.106594
hist_part,period_ns,7.8125
hist_part,power_mw,31.2626
hist_part,setup_slack_ns,0.398535
hist_part,synth_cells,23551
hist_part,timed_endpoints,36715
hist_part,wire_length_um,1.754e+06
hist_top,bench_bank_updates_per_cycle,1
hist_top,bench_bist_cycles,10314
hist_top,bench_readout_cycles,4096
hist_top,bench_workload_end_ns,25467
hist_top,bench_workload_start_ns,16501
hist_top,cell_area_um2,367948
hist_top,core_area_um2,940792
hist_top,die_area_um2,6.9217e+06
hist_top,excepted_endpoints,9400
hist_top,exceptions,17
hist_top,hold_slack_ns,0.059277
hist_top,max_delays_ns,27.8125
hist_top,period_ns,7.8125
hist_top,power_mw,157.395
hist_top,setup_slack_ns,0.970189
hist_top,synth_cells,12125
hist_top,timed_endpoints,45708
hist_top,wire_length_um,2.13824e+06
hist_top_metal,bench_bank_updates_per_cycle,1
hist_top_metal,bench_bist_cycles,10314
hist_top_metal,bench_readout_cycles,4096
hist_top_metal,bench_workload_end_ns,25467
hist_top_metal,bench_workload_start_ns,16501
hist_top_metal,cell_area_um2,367948
hist_top_metal,core_area_um2,940792
hist_top_metal,die_area_um2,6.9217e+06
hist_top_metal,excepted_endpoints,9412
hist_top_metal,exceptions,17
hist_top_metal,hold_slack_ns,0.059277
hist_top_metal,max_delays_ns,27.8125
hist_top_metal,period_ns,7.8125
hist_top_metal,power_mw,157.405
hist_top_metal,setup_slack_ns,0.463136
hist_top_metal,synth_cells,12151
hist_top_metal,timed_endpoints,45713
hist_top_metal,wire_length_um,2.14675e+06
