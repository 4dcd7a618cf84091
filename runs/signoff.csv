name,figure,value
joliet_cix,bench_cycles_per_descriptor,1.206
joliet_cix,bench_segment_end_gap_cycles,264
joliet_cix,bench_single_bank_cycles_per_insert,2
joliet_cix,bench_workload_window_end_ns,23906.7
joliet_cix,bench_workload_window_start_ns,1784.5
joliet_cix,cell_area_um2,6077.15
joliet_cix,core_area_um2,35131.4
joliet_cix,die_area_um2,35968.2
joliet_cix,excepted_endpoints,2999
joliet_cix,exceptions,30
joliet_cix,hold_slack_ns,0.007209
joliet_cix,max_delays_ns,14.24
joliet_cix,period_ns,1.12
joliet_cix,power_mw,80.1784
joliet_cix,setup_slack_ns,0.013792
joliet_cix,synth_cells,33085
joliet_cix,timed_endpoints,53749
joliet_cix,wire_length_um,553079
