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
rpe_1ghz,bench_cycles,4693
rpe_1ghz,bench_grant_latency_cycles,9
rpe_1ghz,bench_ingress_rate_pct,100
rpe_1ghz,bench_put_rate_pct,100
rpe_1ghz,bench_rts_cts_latency_cycles,7
rpe_1ghz,bench_traffic_end_ns,4215.5
rpe_1ghz,bench_traffic_start_ns,1214.5
rpe_1ghz,cell_area_um2,13607.9
rpe_1ghz,core_area_um2,40352.8
rpe_1ghz,die_area_um2,42107
rpe_1ghz,excepted_endpoints,0
rpe_1ghz,exceptions,2
rpe_1ghz,hold_slack_ns,0.010498
rpe_1ghz,period_ns,1
rpe_1ghz,power_mw,80.9458
rpe_1ghz,setup_slack_ns,0.066353
rpe_1ghz,synth_cells,68303
rpe_1ghz,timed_endpoints,71922
rpe_1ghz,wire_length_um,785976
rpe_eco1,bench_cycles,4693
rpe_eco1,bench_grant_latency_cycles,9
rpe_eco1,bench_ingress_rate_pct,100
rpe_eco1,bench_put_rate_pct,100
rpe_eco1,bench_rts_cts_latency_cycles,7
rpe_eco1,bench_traffic_end_ns,4493.7
rpe_eco1,bench_traffic_start_ns,1294.7
rpe_eco1,cell_area_um2,13194.4
rpe_eco1,core_area_um2,40352.8
rpe_eco1,die_area_um2,42107
rpe_eco1,excepted_endpoints,0
rpe_eco1,exceptions,2
rpe_eco1,hold_slack_ns,0.010094
rpe_eco1,period_ns,1.0666
rpe_eco1,power_mw,77.9618
rpe_eco1,setup_slack_ns,0.05007
rpe_eco1,synth_cells,68422
rpe_eco1,timed_endpoints,71922
rpe_eco1,wire_length_um,752134
rpe_spares,bench_cycles,4693
rpe_spares,bench_grant_latency_cycles,9
rpe_spares,bench_ingress_rate_pct,100
rpe_spares,bench_put_rate_pct,100
rpe_spares,bench_rts_cts_latency_cycles,7
rpe_spares,bench_traffic_end_ns,4215.5
rpe_spares,bench_traffic_start_ns,1214.5
rpe_spares,cell_area_um2,13624.3
rpe_spares,core_area_um2,40352.8
rpe_spares,die_area_um2,42107
rpe_spares,excepted_endpoints,0
rpe_spares,exceptions,2
rpe_spares,hold_slack_ns,0.010095
rpe_spares,period_ns,1
rpe_spares,power_mw,80.9465
rpe_spares,setup_slack_ns,0.048689
rpe_spares,synth_cells,68303
rpe_spares,timed_endpoints,72122
rpe_spares,wire_length_um,783503
