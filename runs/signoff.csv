name,figure,value
sbm_slice,bench_combine_latency,10
sbm_slice,bench_cycles_per_move,2.78
sbm_slice,bench_llr_per_cycle,32
sbm_slice,cell_area_um2,6314.93
sbm_slice,core_area_um2,21780.8
sbm_slice,die_area_um2,21918.4
sbm_slice,excepted_endpoints,0
sbm_slice,exceptions,4
sbm_slice,hold_slack_ns,0.001821
sbm_slice,period_ns,0.943
sbm_slice,power_mw,54.8939
sbm_slice,setup_slack_ns,0.008542
sbm_slice,synth_cells,39855
sbm_slice,timed_endpoints,32924
sbm_slice,wire_length_um,369981
sbm_top,bench_combine_latency,10
sbm_top,bench_cycles_per_move,2.78
sbm_top,bench_llr_per_cycle,32
sbm_top,cell_area_um2,8440.83
sbm_top,core_area_um2,167892
sbm_top,die_area_um2,168778
sbm_top,excepted_endpoints,1444
sbm_top,exceptions,29
sbm_top,hold_slack_ns,0.002301
sbm_top,max_delays_ns,0.943
sbm_top,period_ns,0.943
sbm_top,power_mw,274.45
sbm_top,setup_slack_ns,0.000639
sbm_top,synth_cells,53047
sbm_top,timed_endpoints,44020
sbm_top,wire_length_um,750672
