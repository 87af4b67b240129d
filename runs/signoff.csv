name,figure,value
itree,bench_hit_grant_rate,0.951
itree,bench_hit_latency_cycles,8
itree,bench_one_set_inc_rate,0.502
itree,cell_area_um2,9988.23
itree,core_area_um2,224905
itree,die_area_um2,227084
itree,excepted_endpoints,880
itree,exceptions,18
itree,hold_slack_ns,0.011134
itree,max_delays_ns,1.1765
itree,period_ns,1.1765
itree,power_mw,318.252
itree,setup_slack_ns,0.021024
itree,synth_cells,23698
itree,timed_endpoints,42368
itree,wire_length_um,1.75366e+06
itree_bank,bench_hit_grant_rate,0.951
itree_bank,bench_hit_latency_cycles,8
itree_bank,bench_one_set_inc_rate,0.502
itree_bank,cell_area_um2,6126.59
itree_bank,core_area_um2,24359.7
itree_bank,die_area_um2,25053.7
itree_bank,excepted_endpoints,0
itree_bank,exceptions,2
itree_bank,hold_slack_ns,0.011058
itree_bank,period_ns,1.1765
itree_bank,power_mw,74.2196
itree_bank,setup_slack_ns,0.030092
itree_bank,synth_cells,27802
itree_bank,timed_endpoints,35166
itree_bank,wire_length_um,309060
itree_bank_eco,bench_hit_grant_rate,0.951
itree_bank_eco,bench_hit_latency_cycles,8
itree_bank_eco,bench_one_set_inc_rate,0.502
itree_bank_eco,cell_area_um2,6128.21
itree_bank_eco,core_area_um2,24359.7
itree_bank_eco,die_area_um2,25053.7
itree_bank_eco,excepted_endpoints,0
itree_bank_eco,exceptions,2
itree_bank_eco,hold_slack_ns,0.006058
itree_bank_eco,period_ns,1.1765
itree_bank_eco,power_mw,74.2204
itree_bank_eco,setup_slack_ns,0.030109
itree_bank_eco,synth_cells,27802
itree_bank_eco,timed_endpoints,35166
itree_bank_eco,touched_cells_pct,0.367057
itree_bank_eco,wire_length_um,309131
itree_eco,bench_hit_grant_rate,0.951
itree_eco,bench_hit_latency_cycles,8
itree_eco,bench_one_set_inc_rate,0.502
itree_eco,cell_area_um2,9988.23
itree_eco,core_area_um2,224905
itree_eco,die_area_um2,227084
itree_eco,excepted_endpoints,880
itree_eco,exceptions,18
itree_eco,hold_slack_ns,0.006134
itree_eco,max_delays_ns,1.1765
itree_eco,period_ns,1.1765
itree_eco,power_mw,318.255
itree_eco,setup_slack_ns,0.021286
itree_eco,synth_cells,23698
itree_eco,timed_endpoints,42368
itree_eco,touched_cells_pct,0
itree_eco,wire_length_um,1.75299e+06
itree_sched,bench_hit_grant_rate,0.951
itree_sched,bench_hit_latency_cycles,8
itree_sched,bench_one_set_inc_rate,0.502
itree_sched,cell_area_um2,3512.47
itree_sched,core_area_um2,7455.57
itree_sched,die_area_um2,7907.32
itree_sched,excepted_endpoints,0
itree_sched,exceptions,2
itree_sched,hold_slack_ns,0.009512
itree_sched,period_ns,1.1765
itree_sched,power_mw,10.0651
itree_sched,setup_slack_ns,0.005641
itree_sched,synth_cells,20537
itree_sched,timed_endpoints,14458
itree_sched,wire_length_um,164293
itree_sched_eco,bench_hit_grant_rate,0.951
itree_sched_eco,bench_hit_latency_cycles,8
itree_sched_eco,bench_one_set_inc_rate,0.502
itree_sched_eco,cell_area_um2,3512.56
itree_sched_eco,core_area_um2,7455.57
itree_sched_eco,die_area_um2,7907.32
itree_sched_eco,excepted_endpoints,0
itree_sched_eco,exceptions,2
itree_sched_eco,hold_slack_ns,0.000625
itree_sched_eco,period_ns,1.1765
itree_sched_eco,power_mw,10.0651
itree_sched_eco,setup_slack_ns,0.008203
itree_sched_eco,synth_cells,20537
itree_sched_eco,timed_endpoints,14458
itree_sched_eco,touched_cells_pct,0.011225
itree_sched_eco,wire_length_um,164293
