name,figure,value
uhuru_sync,bench_fit_cycles,58
uhuru_sync,bench_latency_cycles,67
uhuru_sync,bench_meas_cycles,569
uhuru_sync,cell_area_um2,16680.2
uhuru_sync,core_area_um2,45562.4
uhuru_sync,die_area_um2,47477.1
uhuru_sync,excepted_endpoints,0
uhuru_sync,exceptions,2
uhuru_sync,hold_slack_ns,0.007755
uhuru_sync,period_ns,1
uhuru_sync,power_mw,73.7117
uhuru_sync,setup_slack_ns,0.016203
uhuru_sync,synth_cells,123910
uhuru_sync,timed_endpoints,43264
uhuru_sync,wire_length_um,580127
uhuru_sync_eco1,bench_fit_cycles,58
uhuru_sync_eco1,bench_latency_cycles,67
uhuru_sync_eco1,bench_meas_cycles,569
uhuru_sync_eco1,cell_area_um2,18715.7
uhuru_sync_eco1,core_area_um2,45562.4
uhuru_sync_eco1,die_area_um2,47477.1
uhuru_sync_eco1,excepted_endpoints,0
uhuru_sync_eco1,exceptions,2
uhuru_sync_eco1,hold_slack_ns,0.008796
uhuru_sync_eco1,period_ns,1
uhuru_sync_eco1,power_mw,83.2059
uhuru_sync_eco1,setup_slack_ns,0.016391
uhuru_sync_eco1,synth_cells,146509
uhuru_sync_eco1,timed_endpoints,43202
uhuru_sync_eco1,wire_length_um,654728
