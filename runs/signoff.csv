name,figure,value
rpe,bench_cycles,4662
rpe,bench_grant_latency_cycles,9
rpe,bench_ingress_rate_pct,100
rpe,bench_put_rate_pct,100
rpe,bench_rts_cts_latency_cycles,7
rpe,bench_traffic_end_ns,4493.7
rpe,bench_traffic_start_ns,1294.7
rpe,cell_area_um2,12752
rpe,core_area_um2,40352.8
rpe,die_area_um2,42107
rpe,excepted_endpoints,0
rpe,exceptions,2
rpe,hold_slack_ns,0.003524
rpe,period_ns,1.0666
rpe,power_mw,76.4891
rpe,setup_slack_ns,0.047495
rpe,synth_cells,64768
rpe,timed_endpoints,71854
rpe,wire_length_um,682287
