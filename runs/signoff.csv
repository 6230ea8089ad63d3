name,figure,value
rxl_top,bench_backlog_dat_latency_cycles,21
rxl_top,bench_backlog_latency_cycles,21
rxl_top,bench_backlog_req_latency_cycles,14
rxl_top,bench_backlog_rsp_latency_cycles,14
rxl_top,bench_backlog_snp_latency_cycles,14
rxl_top,bench_latency_cycles,8
rxl_top,bench_lines_per_kcycle,500
rxl_top,bench_link_halves_per_kcycle,1000
rxl_top,bench_pair_latency_cycles,7
rxl_top,bench_pair_link_halves_per_kcycle,1000
rxl_top,bench_release_per_kcycle,1000
rxl_top,cell_area_um2,12301.1
rxl_top,core_area_um2,48878.1
rxl_top,die_area_um2,49895.8
rxl_top,excepted_endpoints,15720
rxl_top,exceptions,20
rxl_top,hold_slack_ns,0.003478
rxl_top,max_delays_ns,14.444
rxl_top,period_ns,1.111
rxl_top,power_mw,102.574
rxl_top,setup_slack_ns,0.033518
rxl_top,synth_cells,74569
rxl_top,timed_endpoints,50382
rxl_top,wire_length_um,755959
rxl_top_eco,bench_backlog_dat_latency_cycles,21
rxl_top_eco,bench_backlog_latency_cycles,21
rxl_top_eco,bench_backlog_req_latency_cycles,14
rxl_top_eco,bench_backlog_rsp_latency_cycles,14
rxl_top_eco,bench_backlog_snp_latency_cycles,14
rxl_top_eco,bench_latency_cycles,8
rxl_top_eco,bench_lines_per_kcycle,500
rxl_top_eco,bench_link_halves_per_kcycle,1000
rxl_top_eco,bench_pair_latency_cycles,7
rxl_top_eco,bench_pair_link_halves_per_kcycle,1000
rxl_top_eco,bench_release_per_kcycle,1000
rxl_top_eco,cell_area_um2,12388.5
rxl_top_eco,core_area_um2,48878.1
rxl_top_eco,die_area_um2,49895.8
rxl_top_eco,excepted_endpoints,15864
rxl_top_eco,exceptions,20
rxl_top_eco,hold_slack_ns,0.006104
rxl_top_eco,max_delays_ns,14.444
rxl_top_eco,period_ns,1.111
rxl_top_eco,power_mw,103.247
rxl_top_eco,setup_slack_ns,0.039488
rxl_top_eco,synth_cells,74571
rxl_top_eco,timed_endpoints,50814
rxl_top_eco,wire_length_um,754779
