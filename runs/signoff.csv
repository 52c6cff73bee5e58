name,figure,value
rxfec,bench_idle_end_ns,330215
rxfec,bench_idle_start_ns,320215
rxfec,bench_iterations_per_block,4
rxfec,bench_latency_ns,73104.7
rxfec,bench_line_rate_mbps,10710.4
rxfec,bench_load_end_ns,220585
rxfec,bench_load_start_ns,171825
rxfec,cell_area_um2,2.62747e+06
rxfec,core_area_um2,8.49374e+06
rxfec,die_area_um2,8.62012e+06
rxfec,excepted_endpoints,3832
rxfec,exceptions,21
rxfec,hold_slack_ns,-0.291319
rxfec,max_delays_ns,10
rxfec,period_ns,10
rxfec,power_mw,108.379
rxfec,setup_slack_ns,-3.77862
rxfec,synth_cells,95485
rxfec,timed_endpoints,85323
rxfec,wire_length_um,1.32248e+07
rxfec_eco1,bench_idle_end_ns,330215
rxfec_eco1,bench_idle_start_ns,320215
rxfec_eco1,bench_iterations_per_block,4
rxfec_eco1,bench_latency_ns,73104.7
rxfec_eco1,bench_line_rate_mbps,10710.4
rxfec_eco1,bench_load_end_ns,220585
rxfec_eco1,bench_load_start_ns,171825
rxfec_eco1,cell_area_um2,2.56149e+06
rxfec_eco1,core_area_um2,8.49374e+06
rxfec_eco1,die_area_um2,8.62012e+06
rxfec_eco1,excepted_endpoints,3846
rxfec_eco1,exceptions,21
rxfec_eco1,hold_slack_ns,-0.328826
rxfec_eco1,max_delays_ns,10
rxfec_eco1,period_ns,10
rxfec_eco1,power_mw,105.115
rxfec_eco1,setup_slack_ns,-11.1271
rxfec_eco1,synth_cells,95661
rxfec_eco1,timed_endpoints,85320
rxfec_eco1,wire_length_um,1.2922e+07
rxfec_eco2,bench_idle_end_ns,330475
rxfec_eco2,bench_idle_start_ns,320475
rxfec_eco2,bench_iterations_per_block,4
rxfec_eco2,bench_latency_ns,73099.4
rxfec_eco2,bench_line_rate_mbps,10710.4
rxfec_eco2,bench_load_end_ns,220585
rxfec_eco2,bench_load_start_ns,171825
rxfec_eco2,cell_area_um2,2.58527e+06
rxfec_eco2,core_area_um2,8.49374e+06
rxfec_eco2,die_area_um2,8.62012e+06
rxfec_eco2,excepted_endpoints,3846
rxfec_eco2,exceptions,21
rxfec_eco2,hold_slack_ns,-0.682661
rxfec_eco2,max_delays_ns,10
rxfec_eco2,period_ns,10
rxfec_eco2,power_mw,111.393
rxfec_eco2,setup_slack_ns,-35.9785
rxfec_eco2,synth_cells,95688
rxfec_eco2,timed_endpoints,85071
rxfec_eco2,wire_length_um,1.51119e+07
