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
rpe_eco2,bench_burst_drain_idle_edges,0
rpe_eco2,bench_cpl_held_first_put_after_release_cycles,10
rpe_eco2,bench_cpl_held_puts_during_hold_fewest,8
rpe_eco2,bench_cpl_held_puts_during_hold_most,12
rpe_eco2,bench_cpl_held_send_accepted_after_done,7
rpe_eco2,bench_cpl_held_send_rejected,14
rpe_eco2,bench_cycles,4647
rpe_eco2,bench_drr_fewest_first_long_bound_bytes,187670
rpe_eco2,bench_drr_fewest_first_long_deviation_bytes,124259
rpe_eco2,bench_drr_fewest_first_short_tail_bound_bytes,187670
rpe_eco2,bench_drr_fewest_first_short_tail_deviation_bytes,126863
rpe_eco2,bench_drr_four_put_windows_bound_bytes,42640
rpe_eco2,bench_drr_four_put_windows_deviation_bytes,6829
rpe_eco2,bench_drr_long_windows_fewest_bound_bytes,185562
rpe_eco2,bench_drr_long_windows_fewest_deviation_bytes,119079
rpe_eco2,bench_drr_long_windows_fewest_missed_draws,0
rpe_eco2,bench_drr_long_windows_with_room_bound_bytes,169541
rpe_eco2,bench_drr_long_windows_with_room_deviation_bytes,105846
rpe_eco2,bench_drr_long_windows_with_room_missed_draws,0
rpe_eco2,bench_drr_one_put_visit_position0_bound_bytes,176127
rpe_eco2,bench_drr_one_put_visit_position0_deviation_bytes,126976
rpe_eco2,bench_drr_one_put_visit_position17_bound_bytes,176127
rpe_eco2,bench_drr_one_put_visit_position17_deviation_bytes,126976
rpe_eco2,bench_drr_one_put_visit_position31_bound_bytes,176127
rpe_eco2,bench_drr_one_put_visit_position31_deviation_bytes,126976
rpe_eco2,bench_drr_one_put_visit_position6_bound_bytes,176127
rpe_eco2,bench_drr_one_put_visit_position6_deviation_bytes,126976
rpe_eco2,bench_drr_quantum_writes_bound_bytes,174438
rpe_eco2,bench_drr_quantum_writes_deviation_bytes,118376
rpe_eco2,bench_drr_random_windows_25_bound_bytes,176127
rpe_eco2,bench_drr_random_windows_25_deviation_bytes,116377
rpe_eco2,bench_drr_random_windows_9_bound_bytes,42640
rpe_eco2,bench_drr_random_windows_9_deviation_bytes,13565
rpe_eco2,bench_drr_stress_random_set0_bound_bytes,176127
rpe_eco2,bench_drr_stress_random_set0_deviation_bytes,123459
rpe_eco2,bench_drr_stress_random_set1_bound_bytes,42640
rpe_eco2,bench_drr_stress_random_set1_deviation_bytes,15225
rpe_eco2,bench_drr_stress_random_set2_bound_bytes,176127
rpe_eco2,bench_drr_stress_random_set2_deviation_bytes,119167
rpe_eco2,bench_drr_stress_random_set3_bound_bytes,187670
rpe_eco2,bench_drr_stress_random_set3_deviation_bytes,108761
rpe_eco2,bench_drr_stress_whole_set0_bound_bytes,176127
rpe_eco2,bench_drr_stress_whole_set0_deviation_bytes,114688
rpe_eco2,bench_drr_stress_whole_set1_bound_bytes,42640
rpe_eco2,bench_drr_stress_whole_set1_deviation_bytes,11659
rpe_eco2,bench_drr_stress_whole_set2_bound_bytes,176127
rpe_eco2,bench_drr_stress_whole_set2_deviation_bytes,109227
rpe_eco2,bench_drr_stress_whole_set3_bound_bytes,187670
rpe_eco2,bench_drr_stress_whole_set3_deviation_bytes,99298
rpe_eco2,bench_drr_stress_whole_set4_bound_bytes,180011
rpe_eco2,bench_drr_stress_whole_set4_deviation_bytes,51918
rpe_eco2,bench_drr_stress_whole_set5_bound_bytes,363567
rpe_eco2,bench_drr_stress_whole_set5_deviation_bytes,64542
rpe_eco2,bench_drr_stress_whole_set6_bound_bytes,297699
rpe_eco2,bench_drr_stress_whole_set6_deviation_bytes,86472
rpe_eco2,bench_drr_twenty_four_bound_bytes,159094
rpe_eco2,bench_drr_twenty_four_deviation_bytes,101518
rpe_eco2,bench_drr_two_one_one_visit_position0_bound_bytes,176127
rpe_eco2,bench_drr_two_one_one_visit_position0_deviation_bytes,127232
rpe_eco2,bench_drr_two_one_one_visit_position17_bound_bytes,176127
rpe_eco2,bench_drr_two_one_one_visit_position17_deviation_bytes,126976
rpe_eco2,bench_drr_two_one_one_visit_position31_bound_bytes,176127
rpe_eco2,bench_drr_two_one_one_visit_position31_deviation_bytes,126976
rpe_eco2,bench_drr_two_one_one_visit_position6_bound_bytes,176127
rpe_eco2,bench_drr_two_one_one_visit_position6_deviation_bytes,126976
rpe_eco2,bench_grant_latency_cycles,9
rpe_eco2,bench_ingress_rate_pct,100
rpe_eco2,bench_one_put_ingress_interleaved_pct,100
rpe_eco2,bench_one_put_ingress_one_bank_pct,100
rpe_eco2,bench_one_put_rate_interleaved_pct,100
rpe_eco2,bench_one_put_rate_one_bank_pct,100
rpe_eco2,bench_one_put_ready_low_interleaved_cycles,0
rpe_eco2,bench_one_put_ready_low_one_bank_cycles,0
rpe_eco2,bench_one_put_span_interleaved_cycles,300
rpe_eco2,bench_one_put_span_one_bank_cycles,300
rpe_eco2,bench_put_rate_pct,100
rpe_eco2,bench_rts_cts_latency_cycles,7
rpe_eco2,bench_traffic_end_ns,4215.5
rpe_eco2,bench_traffic_start_ns,1214.5
rpe_eco2,cell_area_um2,14008.1
rpe_eco2,core_area_um2,40352.8
rpe_eco2,die_area_um2,42107
rpe_eco2,excepted_endpoints,0
rpe_eco2,exceptions,2
rpe_eco2,hold_slack_ns,0.009806
rpe_eco2,period_ns,1
rpe_eco2,power_mw,80.7013
rpe_eco2,setup_slack_ns,0.053202
rpe_eco2,synth_cells,71441
rpe_eco2,timed_endpoints,76638
rpe_eco2,wire_length_um,809382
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
