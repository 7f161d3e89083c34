name,figure,value
rpe,bench_cycles,4665
rpe,bench_grant_latency_cycles,9
rpe,bench_ingress_rate_pct,100
rpe,bench_put_rate_pct,100
rpe,bench_rts_cts_latency_cycles,7
rpe,bench_traffic_end_ns,4493.7
rpe,bench_traffic_start_ns,1294.7
rpe,cell_area_um2,13166.6
rpe,core_area_um2,40352.8
rpe,die_area_um2,42107
rpe,excepted_endpoints,0
rpe,exceptions,2
rpe,hold_slack_ns,0.010236
rpe,period_ns,1.0666
rpe,power_mw,77.0529
rpe,setup_slack_ns,0.049536
rpe,synth_cells,67577
rpe,timed_endpoints,71858
rpe,wire_length_um,745449
