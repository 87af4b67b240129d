name,figure,value
itree_bank,bench_hit_grant_rate,1
itree_bank,bench_hit_latency_cycles,8
itree_bank,cell_area_um2,6029.91
itree_bank,core_area_um2,24314
itree_bank,die_area_um2,25001.1
itree_bank,excepted_endpoints,0
itree_bank,exceptions,2
itree_bank,hold_slack_ns,0.010045
itree_bank,period_ns,1.1765
itree_bank,power_mw,73.9457
itree_bank,setup_slack_ns,0.027564
itree_bank,synth_cells,25745
itree_bank,timed_endpoints,35022
itree_bank,wire_length_um,307280
