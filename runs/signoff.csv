name,figure,value
joliet_cix,bench_cycles_per_descriptor,1.206
joliet_cix,bench_segment_end_gap_cycles,264
joliet_cix,bench_single_bank_cycles_per_insert,2
joliet_cix,bench_workload_window_end_ns,23906.7
joliet_cix,bench_workload_window_start_ns,1784.5
joliet_cix,cell_area_um2,6288.19
joliet_cix,core_area_um2,35131.4
joliet_cix,die_area_um2,35968.2
joliet_cix,excepted_endpoints,3037
joliet_cix,exceptions,30
joliet_cix,hold_slack_ns,0.01004
joliet_cix,max_delays_ns,14.24
joliet_cix,period_ns,1.12
joliet_cix,power_mw,80.9131
joliet_cix,setup_slack_ns,0.007844
joliet_cix,synth_cells,34839
joliet_cix,timed_endpoints,54865
joliet_cix,wire_length_um,568641
