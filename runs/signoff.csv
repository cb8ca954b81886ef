name,figure,value
bejar_cvk,bench_idle_end_ns,14805
bejar_cvk,bench_idle_start_ns,11848
bejar_cvk,bench_keys_per_kcycle,1000
bejar_cvk,bench_latency_cycles,28
bejar_cvk,bench_workload_end_ns,16554
bejar_cvk,bench_workload_start_ns,11857
bejar_cvk,cell_area_um2,4503.34
bejar_cvk,core_area_um2,17884.8
bejar_cvk,die_area_um2,18470.8
bejar_cvk,excepted_endpoints,3338
bejar_cvk,exceptions,20
bejar_cvk,hold_slack_ns,0.00731
bejar_cvk,max_delays_ns,13.409
bejar_cvk,period_ns,0.909
bejar_cvk,power_mw,55.3621
bejar_cvk,setup_slack_ns,0.028164
bejar_cvk,synth_cells,26870
bejar_cvk,timed_endpoints,21653
bejar_cvk,wire_length_um,182047
bejar_cvk_compact,bench_idle_end_ns,14805
bejar_cvk_compact,bench_idle_start_ns,11848
bejar_cvk_compact,bench_keys_per_kcycle,1000
bejar_cvk_compact,bench_latency_cycles,28
bejar_cvk_compact,bench_workload_end_ns,16554
bejar_cvk_compact,bench_workload_start_ns,11857
bejar_cvk_compact,cell_area_um2,4604.12
bejar_cvk_compact,core_area_um2,14580
bejar_cvk_compact,die_area_um2,15109.5
bejar_cvk_compact,excepted_endpoints,3338
bejar_cvk_compact,exceptions,20
bejar_cvk_compact,hold_slack_ns,0.01133
bejar_cvk_compact,max_delays_ns,13.409
bejar_cvk_compact,period_ns,0.909
bejar_cvk_compact,power_mw,55.4411
bejar_cvk_compact,setup_slack_ns,0.025894
bejar_cvk_compact,synth_cells,26870
bejar_cvk_compact,timed_endpoints,21653
bejar_cvk_compact,wire_length_um,172640
bejar_cvk_compact_eco,bench_idle_end_ns,14805
bejar_cvk_compact_eco,bench_idle_start_ns,11848
bejar_cvk_compact_eco,bench_keys_per_kcycle,1000
bejar_cvk_compact_eco,bench_latency_cycles,28
bejar_cvk_compact_eco,bench_workload_end_ns,16554
bejar_cvk_compact_eco,bench_workload_start_ns,11857
bejar_cvk_compact_eco,cell_area_um2,4604.38
bejar_cvk_compact_eco,core_area_um2,14580
bejar_cvk_compact_eco,die_area_um2,15109.5
bejar_cvk_compact_eco,excepted_endpoints,3338
bejar_cvk_compact_eco,exceptions,20
bejar_cvk_compact_eco,hold_slack_ns,0.011826
bejar_cvk_compact_eco,max_delays_ns,13.409
bejar_cvk_compact_eco,period_ns,0.909
bejar_cvk_compact_eco,power_mw,55.4423
bejar_cvk_compact_eco,setup_slack_ns,0.025944
bejar_cvk_compact_eco,synth_cells,27004
bejar_cvk_compact_eco,timed_endpoints,21653
bejar_cvk_compact_eco,wire_length_um,173154
bejar_cvk_eco,bench_idle_end_ns,14805
bejar_cvk_eco,bench_idle_start_ns,11848
bejar_cvk_eco,bench_keys_per_kcycle,1000
bejar_cvk_eco,bench_latency_cycles,28
bejar_cvk_eco,bench_workload_end_ns,16554
bejar_cvk_eco,bench_workload_start_ns,11857
bejar_cvk_eco,cell_area_um2,4504.29
bejar_cvk_eco,core_area_um2,17884.8
bejar_cvk_eco,die_area_um2,18470.8
bejar_cvk_eco,excepted_endpoints,3338
bejar_cvk_eco,exceptions,20
bejar_cvk_eco,hold_slack_ns,0.009668
bejar_cvk_eco,max_delays_ns,13.409
bejar_cvk_eco,period_ns,0.909
bejar_cvk_eco,power_mw,55.4149
bejar_cvk_eco,setup_slack_ns,0.025681
bejar_cvk_eco,synth_cells,26870
bejar_cvk_eco,timed_endpoints,21653
bejar_cvk_eco,wire_length_um,182053
bejar_cvk_eco2,bench_idle_end_ns,14805
bejar_cvk_eco2,bench_idle_start_ns,11848
bejar_cvk_eco2,bench_keys_per_kcycle,1000
bejar_cvk_eco2,bench_latency_cycles,28
bejar_cvk_eco2,bench_workload_end_ns,16554
bejar_cvk_eco2,bench_workload_start_ns,11857
bejar_cvk_eco2,cell_area_um2,4520.25
bejar_cvk_eco2,core_area_um2,17884.8
bejar_cvk_eco2,die_area_um2,18470.8
bejar_cvk_eco2,excepted_endpoints,3338
bejar_cvk_eco2,exceptions,20
bejar_cvk_eco2,hold_slack_ns,0.011595
bejar_cvk_eco2,max_delays_ns,13.409
bejar_cvk_eco2,period_ns,0.909
bejar_cvk_eco2,power_mw,55.4244
bejar_cvk_eco2,setup_slack_ns,0.02568
bejar_cvk_eco2,synth_cells,27004
bejar_cvk_eco2,timed_endpoints,21653
bejar_cvk_eco2,wire_length_um,182846
bejar_cvk_fast,bench_idle_end_ns,14585
bejar_cvk_fast,bench_idle_start_ns,11848
bejar_cvk_fast,bench_keys_per_kcycle,1000
bejar_cvk_fast,bench_latency_cycles,28
bejar_cvk_fast,bench_workload_end_ns,16203
bejar_cvk_fast,bench_workload_start_ns,11858
bejar_cvk_fast,cell_area_um2,4686.57
bejar_cvk_fast,core_area_um2,17884.8
bejar_cvk_fast,die_area_um2,18470.8
bejar_cvk_fast,excepted_endpoints,3338
bejar_cvk_fast,exceptions,20
bejar_cvk_fast,hold_slack_ns,0.012835
bejar_cvk_fast,max_delays_ns,13.341
bejar_cvk_fast,period_ns,0.841
bejar_cvk_fast,power_mw,57.7491
bejar_cvk_fast,setup_slack_ns,0.025212
bejar_cvk_fast,synth_cells,27874
bejar_cvk_fast,timed_endpoints,21653
bejar_cvk_fast,wire_length_um,187184
bejar_cvk_lp,bench_idle_end_ns,14805
bejar_cvk_lp,bench_idle_start_ns,11848
bejar_cvk_lp,bench_keys_per_kcycle,1000
bejar_cvk_lp,bench_latency_cycles,28
bejar_cvk_lp,bench_workload_end_ns,16554
bejar_cvk_lp,bench_workload_start_ns,11857
bejar_cvk_lp,cell_area_um2,4508.98
bejar_cvk_lp,core_area_um2,14580
bejar_cvk_lp,die_area_um2,15109.5
bejar_cvk_lp,excepted_endpoints,3338
bejar_cvk_lp,exceptions,20
bejar_cvk_lp,hold_slack_ns,0.01229
bejar_cvk_lp,max_delays_ns,13.409
bejar_cvk_lp,period_ns,0.909
bejar_cvk_lp,power_mw,54.8042
bejar_cvk_lp,setup_slack_ns,0.029712
bejar_cvk_lp,synth_cells,25229
bejar_cvk_lp,timed_endpoints,21725
bejar_cvk_lp,wire_length_um,179173
bejar_cvk_lp_b0,bench_idle_end_ns,14805
bejar_cvk_lp_b0,bench_idle_start_ns,11848
bejar_cvk_lp_b0,bench_keys_per_kcycle,1000
bejar_cvk_lp_b0,bench_latency_cycles,28
bejar_cvk_lp_b0,bench_workload_end_ns,16554
bejar_cvk_lp_b0,bench_workload_start_ns,11857
bejar_cvk_lp_b0,cell_area_um2,4587.45
bejar_cvk_lp_b0,core_area_um2,14580
bejar_cvk_lp_b0,die_area_um2,15109.5
bejar_cvk_lp_b0,excepted_endpoints,3338
bejar_cvk_lp_b0,exceptions,20
bejar_cvk_lp_b0,hold_slack_ns,0.012486
bejar_cvk_lp_b0,max_delays_ns,13.409
bejar_cvk_lp_b0,period_ns,0.909
bejar_cvk_lp_b0,power_mw,54.8567
bejar_cvk_lp_b0,setup_slack_ns,0.031991
bejar_cvk_lp_b0,synth_cells,25229
bejar_cvk_lp_b0,timed_endpoints,21725
bejar_cvk_lp_b0,wire_length_um,179814
bejar_cvk_lp_b1,bench_idle_end_ns,14805
bejar_cvk_lp_b1,bench_idle_start_ns,11848
bejar_cvk_lp_b1,bench_keys_per_kcycle,1000
bejar_cvk_lp_b1,bench_latency_cycles,28
bejar_cvk_lp_b1,bench_workload_end_ns,16554
bejar_cvk_lp_b1,bench_workload_start_ns,11857
bejar_cvk_lp_b1,cell_area_um2,4587.45
bejar_cvk_lp_b1,core_area_um2,14580
bejar_cvk_lp_b1,die_area_um2,15109.5
bejar_cvk_lp_b1,excepted_endpoints,3338
bejar_cvk_lp_b1,exceptions,20
bejar_cvk_lp_b1,hold_slack_ns,0.012528
bejar_cvk_lp_b1,max_delays_ns,13.409
bejar_cvk_lp_b1,period_ns,0.909
bejar_cvk_lp_b1,power_mw,54.8604
bejar_cvk_lp_b1,setup_slack_ns,0.031992
bejar_cvk_lp_b1,synth_cells,25234
bejar_cvk_lp_b1,timed_endpoints,21725
bejar_cvk_lp_b1,wire_length_um,180772
bejar_cvk_lp_c0,bench_idle_end_ns,14805
bejar_cvk_lp_c0,bench_idle_start_ns,11848
bejar_cvk_lp_c0,bench_keys_per_kcycle,1000
bejar_cvk_lp_c0,bench_latency_cycles,28
bejar_cvk_lp_c0,bench_workload_end_ns,16554
bejar_cvk_lp_c0,bench_workload_start_ns,11857
bejar_cvk_lp_c0,cell_area_um2,4388.16
bejar_cvk_lp_c0,core_area_um2,14580
bejar_cvk_lp_c0,die_area_um2,15109.5
bejar_cvk_lp_c0,excepted_endpoints,3338
bejar_cvk_lp_c0,exceptions,20
bejar_cvk_lp_c0,hold_slack_ns,0.010889
bejar_cvk_lp_c0,max_delays_ns,13.409
bejar_cvk_lp_c0,period_ns,0.909
bejar_cvk_lp_c0,power_mw,54.7344
bejar_cvk_lp_c0,setup_slack_ns,0.030915
bejar_cvk_lp_c0,synth_cells,25253
bejar_cvk_lp_c0,timed_endpoints,21725
bejar_cvk_lp_c0,wire_length_um,183600
bejar_cvk_m32,bench_idle_end_ns,14805
bejar_cvk_m32,bench_idle_start_ns,11848
bejar_cvk_m32,bench_keys_per_kcycle,1000
bejar_cvk_m32,bench_latency_cycles,28
bejar_cvk_m32,bench_workload_end_ns,16554
bejar_cvk_m32,bench_workload_start_ns,11857
bejar_cvk_m32,cell_area_um2,4396.64
bejar_cvk_m32,core_area_um2,14580
bejar_cvk_m32,die_area_um2,15109.5
bejar_cvk_m32,excepted_endpoints,3338
bejar_cvk_m32,exceptions,20
bejar_cvk_m32,hold_slack_ns,0.011562
bejar_cvk_m32,max_delays_ns,13.409
bejar_cvk_m32,period_ns,0.909
bejar_cvk_m32,power_mw,103.403
bejar_cvk_m32,setup_slack_ns,0.02413
bejar_cvk_m32,synth_cells,25196
bejar_cvk_m32,timed_endpoints,21885
bejar_cvk_m32,wire_length_um,174079
