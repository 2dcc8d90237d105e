name,figure,value
sbm_slice,bench_combine_latency,10
sbm_slice,bench_cycles_per_move,2.78
sbm_slice,bench_llr_per_cycle,32
sbm_slice,cell_area_um2,6905.6
sbm_slice,core_area_um2,21780.8
sbm_slice,die_area_um2,21918.4
sbm_slice,excepted_endpoints,0
sbm_slice,exceptions,4
sbm_slice,hold_slack_ns,-0.002501
sbm_slice,period_ns,0.943
sbm_slice,power_mw,54.1819
sbm_slice,setup_slack_ns,0.009576
sbm_slice,synth_cells,39855
sbm_slice,timed_endpoints,32924
sbm_slice,wire_length_um,350543
