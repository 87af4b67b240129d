name,figure,value
itree,bench_hit_grant_rate,1
itree,bench_hit_latency_cycles,8
itree,bench_one_set_inc_rate,0.502
itree,cell_area_um2,11402.8
itree,core_area_um2,224905
itree,die_area_um2,227084
itree,excepted_endpoints,892
itree,exceptions,18
itree,hold_slack_ns,0.011594
itree,max_delays_ns,1.1765
itree,period_ns,1.1765
itree,power_mw,317.601
itree,setup_slack_ns,0.023336
itree,synth_cells,23647
itree,timed_endpoints,42372
itree,wire_length_um,1.69798e+06
itree_bank,bench_hit_grant_rate,1
itree_bank,bench_hit_latency_cycles,8
itree_bank,bench_one_set_inc_rate,0.502
itree_bank,cell_area_um2,6132.86
itree_bank,core_area_um2,24359.7
itree_bank,die_area_um2,25053.7
itree_bank,excepted_endpoints,0
itree_bank,exceptions,2
itree_bank,hold_slack_ns,0.011695
itree_bank,period_ns,1.1765
itree_bank,power_mw,74.1007
itree_bank,setup_slack_ns,0.010257
itree_bank,synth_cells,25889
itree_bank,timed_endpoints,35022
itree_bank,wire_length_um,305058
itree_bank_eco,bench_hit_grant_rate,1
itree_bank_eco,bench_hit_latency_cycles,8
itree_bank_eco,bench_one_set_inc_rate,0.502
itree_bank_eco,cell_area_um2,6134.33
itree_bank_eco,core_area_um2,24359.7
itree_bank_eco,die_area_um2,25053.7
itree_bank_eco,excepted_endpoints,0
itree_bank_eco,exceptions,2
itree_bank_eco,hold_slack_ns,0.006695
itree_bank_eco,period_ns,1.1765
itree_bank_eco,power_mw,74.1009
itree_bank_eco,setup_slack_ns,0.010272
itree_bank_eco,synth_cells,25889
itree_bank_eco,timed_endpoints,35022
itree_bank_eco,touched_cells_pct,0.175021
itree_bank_eco,wire_length_um,305226
itree_eco,bench_hit_grant_rate,1
itree_eco,bench_hit_latency_cycles,8
itree_eco,bench_one_set_inc_rate,0.502
itree_eco,cell_area_um2,11433.5
itree_eco,core_area_um2,224905
itree_eco,die_area_um2,227084
itree_eco,excepted_endpoints,892
itree_eco,exceptions,18
itree_eco,hold_slack_ns,0.006595
itree_eco,max_delays_ns,1.1765
itree_eco,period_ns,1.1765
itree_eco,power_mw,317.614
itree_eco,setup_slack_ns,0.023844
itree_eco,synth_cells,23647
itree_eco,timed_endpoints,42372
itree_eco,touched_cells_pct,4.35693
itree_eco,wire_length_um,1.69739e+06
itree_sched,bench_hit_grant_rate,1
itree_sched,bench_hit_latency_cycles,8
itree_sched,bench_one_set_inc_rate,0.502
itree_sched,cell_area_um2,3367
itree_sched,core_area_um2,7455.57
itree_sched,die_area_um2,7907.32
itree_sched,excepted_endpoints,0
itree_sched,exceptions,2
itree_sched,hold_slack_ns,0.010892
itree_sched,period_ns,1.1765
itree_sched,power_mw,9.93039
itree_sched,setup_slack_ns,0.016397
itree_sched,synth_cells,20259
itree_sched,timed_endpoints,14070
itree_sched,wire_length_um,149055
itree_sched_eco,bench_hit_grant_rate,1
itree_sched_eco,bench_hit_latency_cycles,8
itree_sched_eco,bench_one_set_inc_rate,0.502
itree_sched_eco,cell_area_um2,3373.33
itree_sched_eco,core_area_um2,7455.57
itree_sched_eco,die_area_um2,7907.32
itree_sched_eco,excepted_endpoints,0
itree_sched_eco,exceptions,2
itree_sched_eco,hold_slack_ns,0.006968
itree_sched_eco,period_ns,1.1765
itree_sched_eco,power_mw,9.93163
itree_sched_eco,setup_slack_ns,0.014169
itree_sched_eco,synth_cells,20259
itree_sched_eco,timed_endpoints,14070
itree_sched_eco,touched_cells_pct,0.417488
itree_sched_eco,wire_length_um,149134
