run,id,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,bank-first-place,itree_bank,place,24.6,0.0,-5.1,0.0986,,12619.2,38366
002,bank-53pct,itree_bank,place,11.3,0.0,-4.8,0.0984,,12623.3,38273
003,sched-first-place,itree_sched,place,-117.0,-26090.4,-17.9,,,2893.6,22514
004,sched-48pct,itree_sched,place,-132.4,-23584.1,-17.9,0.0985,,2889.5,22561
005,top-first-place,itree,place,-568.6,-130567.6,3.0,0.1000,,112941.0,58683
008,bank-cts,itree_bank,cts,-103.6,-103.6,11.2,0.0997,,12962.5,41813
009,bank-second-netlist,itree_bank,place,16.0,0.0,-5.7,0.0989,,12281.2,34496
010,sched-second-outline,itree_sched,place,-117.8,-46385.2,-17.6,0.0996,,3035.1,23870
011,top-second-netlist,itree,place,-1153.7,-147586.5,2.6,0.0995,,113205.9,59026
012,bank-third-netlist,itree_bank,place,9.8,0.0,-4.3,0.0999,,12275.4,34472
013,bank-third-53pct,itree_bank,place,24.9,0.0,-4.4,0.0988,,12271.1,34378
014,sched-path-groups,itree_sched,place,-117.8,-46385.2,-17.6,0.0996,,3035.1,23870
015,top-third-netlist,itree,place,-1331.4,-234378.1,3.7,0.0997,,110554.9,57428
016,sched-synthesis-effort,itree_sched,place,-100.4,-15875.6,-17.2,0.0996,,3062.7,23718
017,top-second-sched-view,itree,place,-418.2,-115610.6,2.6,0.0988,,110660.0,57301
018,bank-fourth-netlist,itree_bank,place,10.4,0.0,-4.4,0.0996,,12274.5,34204
019,sched-leaf-order,itree_sched,place,-543.1,-249313.0,-17.4,0.0990,,3578.1,28000
020,sched-leaf-order-48pct,itree_sched,place,-569.8,-241669.5,-17.5,0.0983,,3587.1,27959
021,top-fourth-netlist,itree,place,-1314.4,-830555.9,1.6,0.0996,,113485.6,75767
022,top-band-registers,itree,place,-808.1,-107715.9,4.1,0.0994,,111937.3,58053
024,bank-first-route,itree_bank,final,7.7,0.0,10.6,,0,6397.3,43264
025,bank-routed-repair,itree_bank,final,16.2,0.0,12.2,,0,6137.5,41094
026,bank-53pct-routed,itree_bank,final,26.8,0.0,12.1,,0,6029.9,39994
027,top-band-regions,itree,place,-9508.1,-7929910.1,-5.2,0.0825,,13913.6,119044
028,top-band-moves,itree,place,-2204.9,-541935.2,2.7,,,9299.1,66745
029,top-band-replace,itree,place,-670.6,-81971.8,0.5,,,9031.1,63463
030,top-copies-north,itree,place,-547.3,-104116.1,-1.6,,,8928.8,62598
032,sched-restructured,itree_sched,place,19.4,0.0,-17.7,,,,24774
033,sched-routed,itree_sched,final,14.1,0.0,9.0,,0,3367.0,25761
034,top-band-fences,itree,place,-397.8,-47127.4,-0.9,,,9580.7,71293
035,top-first-grt,itree,grt,,,,1089508,,,
036,top-south-band-80um,itree,place,-437.3,-3385.9,4.8,,,10460.6,78289
037,top-south-band-80um-grt,itree,grt,,,,488861,,,
038,top-south-band-120um-grt,itree,grt,,,,386135,,,
039,bank-signoff,itree_bank,signoff,26.9,0.0,11.7,,0,6007.2,
040,sched-signoff,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
041,top-mac-select,itree,grt,-0.9,,9.1,41142,,,
042,top-die-695um-probe,itree,grt,-59.7,-138.3,0.4,25634,,,
043,top-channel-11.88um-probe,itree,grt,-3.6,-3.6,3.5,53971,,,
044,top-sched-east-probe,itree,grt,-69.9,-170.1,6.1,41124,,,
045,top-band-drivers-probe,itree,grt,-64.9,-180.7,9.4,6999,,,
046,top-banks-west-probe,itree,grt,-31.2,-80.4,-8.3,3981,,,
047,top-routed,itree,final,7.3,0.0,2.8,0,0,11411.2,72417
048,bank-line-release,itree_bank,final,8.9,0.0,12.2,,0,6235.3,41103
049,top-channel-clock-buffer,itree,final,0.9,0.0,12.4,0,0,,73790
050,top-root-sram-straps,itree,final,-24.0,-42.7,5.4,0,0,,73153
051,top-scan-enable-ring,itree,final,-54.7,-87.0,12.5,0,0,,75714
052,top-intake-enables,itree,final,0.0,0.0,13.3,0,0,10210.0,73586
053,top-mac-beat-select,itree,final,11.4,0.0,12.6,0,0,,75017
054,top-mesh-12.5um,itree,final,6.5,0.0,12.9,0,0,10070.4,73864
055,top-frozen-rtl,itree,final,9.5,0.0,11.9,0,0,10177.9,75892
056,top-m9-on-bumps,itree,final,9.4,0.0,11.9,0,0,10176.6,75875
057,sched-signoff-bench,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
058,top-signoff,itree,signoff,17.5,0.0,11.7,,,10176.6,75875
059,top-mesh-6.25um,itree,final,10.3,0.0,13.0,0,128,,
060,top-m8-north-clear,itree,final,-1.1,-1.1,12.6,0,384,,
061,top-redundant-vias,itree,final,-1.1,-1.1,12.6,0,0,10190.9,73009
062,top-port-buffer,itree,final,-6.3,-88.0,12.9,0,0,10134.9,74833
063,top-port-buffer-trim,itree,final,-6.5,-89.2,12.9,0,0,10134.1,74824
064,top-routed-eco,itree,final,6.6,0.0,12.6,0,0,10190.3,73002
065,top-chain-tails,itree,final,9.4,0.0,11.8,0,0,11824.5,71714
066,bank-signoff-pass,itree_bank,signoff,10.3,0.0,11.7,,0,6132.9,41103
067,top-signoff-065,itree,signoff,23.3,0.0,11.6,,0,11402.8,71714
068,sched-signoff-tests,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
069,top-power-ir-levels,itree,signoff,,,,,,,
070,bank-eco,itree_bank,eco,8.9,0.0,7.2,,0,6134.3,41138
071,sched-eco,itree_sched,eco,14.3,0.0,4.0,,0,3373.3,25869
072,top-eco-clock-m6-m7,itree,eco,9.9,0.0,6.8,,0,,
073,top-eco-clock-spacing-0.16,itree,eco,-5.2,,6.7,,0,,
074,top-eco-clock-spacing-0.096,itree,eco,9.0,0.0,6.8,,0,,
075,top-eco-clock-wide-0.16,itree,eco,-17.2,,6.7,,0,,
076,top-eco,itree,eco,9.7,0.0,6.8,,0,11434.0,73089
077,bench-seeds,itree,bench,,,,,,,
078,bank-signoff-seed-bench,itree_bank,signoff,10.3,0.0,11.7,,0,6132.9,41103
079,sched-signoff-seed-bench,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
080,bank-eco-signoff-seed-bench,itree_bank,signoff,10.3,0.0,6.7,,0,6134.3,41138
081,sched-eco-signoff-seed-bench,itree_sched,signoff,14.2,0.0,7.0,,0,3373.3,25869
082,top-signoff-out-of-memory,itree,signoff,,,,,,,
083,top-eco-signoff-seed-bench,itree,signoff,22.1,0.0,6.6,,0,11434.0,73089
084,top-bench-checks,itree,signoff,,,,,,,
085,top-signoff-seed-bench,itree,signoff,23.3,0.0,11.6,,0,11402.8,71714
086,top-strap-east,itree,place,-51.2,-450.0,4.1,,,9162.2,62844
086,top-strap-east,itree,final,-58.3,-4218.5,10.1,,0,10265.1,73483
087,top-clock-pin-middle,itree,place,-108.2,-528.0,4.2,,,9138.9,62717
087,top-clock-pin-middle,itree,final,-25.5,-1137.0,12.2,,0,10088.3,71950
088,bank-signoff-mutant-phases,itree_bank,signoff,10.3,0.0,11.7,,0,6132.9,41103
089,bank-eco-signoff-mutant-phases,itree_bank,signoff,10.3,0.0,6.7,,0,6134.3,41138
090,sched-signoff-stale-rows,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
091,sched-eco-signoff-stale-rows,itree_sched,signoff,14.2,0.0,7.0,,0,3373.3,25869
092,sched-signoff-mutant-phases,itree_sched,signoff,16.4,0.0,10.9,,0,3367.0,25761
093,sched-eco-signoff-mutant-phases,itree_sched,signoff,14.2,0.0,7.0,,0,3373.3,25869
094,top-signoff-mutant-phases,itree,signoff,23.3,0.0,11.6,,0,11402.8,71714
095,top-eco-bench-checks,itree,signoff,,,,,,,
096,top-signoff-mutant-phases-again,itree,signoff,23.3,0.0,11.6,,0,11402.8,71714
097,top-eco-clock-tracks,itree,eco,6.2,0.0,6.7,,0,11433.5,73079
098,top-eco-signoff-clock-tracks,itree,signoff,23.8,0.0,6.6,,0,11433.5,73079
099,make-signoff-clean-clone,itree,signoff,23.3,0.0,11.6,,0,11402.8,71714
100,port-defects-layout-bank,itree_bank,final,20.7,0.0,11.1,,0,6126.6,41116
100,port-defects-layout-sched,itree_sched,final,3.3,0.0,9.3,,0,3512.5,26725
100,port-defects-layout-top,itree,final,0.1,0.0,8.7,,0,9988.2,78774
101,port-defects-eco-bank,itree_bank,eco,20.8,0.0,6.1,,0,6128.2,
101,port-defects-eco-sched,itree_sched,eco,7.0,0.0,0.3,,0,3523.1,
101,port-defects-eco-top,itree,eco,0.1,0.0,5.6,,0,10042.4,
102,bank-signoff-port-defects,itree_bank,signoff,30.1,0.0,11.1,,0,6126.6,41116
103,bank-eco-signoff-port-defects,itree_bank,signoff,30.2,0.0,6.1,,0,6128.2,
104,sched-signoff-port-buffer,itree_sched,signoff,,,,,,,
105,sched-signoff-port-defects,itree_sched,signoff,5.6,0.0,9.5,,0,3512.5,26725
106,sched-eco-signoff-port-defects,itree_sched,signoff,7.3,0.0,0.7,,0,3523.1,
107,bank-signoff-late-flag-phase,itree_bank,signoff,30.1,0.0,11.1,,0,6126.6,41116
108,top-signoff-port-defects,itree,signoff,21.0,0.0,11.1,,0,9988.2,78774
109,eco-port-budgets-bank,itree_bank,eco,27.5,0.0,6.1,,0,6128.2,41138
109,eco-port-budgets-sched,itree_sched,eco,6.6,0.0,0.8,,0,3512.6,26726
109,eco-port-budgets-top,itree,eco,8.3,0.0,5.6,,0,9988.2,78774
110,top-signoff-every-bank,itree,signoff,21.0,0.0,11.1,,0,9988.2,78774
111,bank-eco-signoff-port-budgets,itree_bank,signoff,30.1,0.0,6.1,,0,6128.2,41138
112,sched-eco-signoff-port-budgets,itree_sched,signoff,8.2,0.0,0.6,,0,3512.6,26726
113,top-eco-signoff-out-of-memory,itree,signoff,,,,,,,
114,hit-mix-seeds,itree,bench,,,,,,,
115,sched-signoff-every-bank,itree_sched,signoff,5.6,0.0,9.5,,0,3512.5,26725
116,bank-signoff-stopped,itree_bank,signoff,,,,,,,
117,top-eco-signoff-port-budgets,itree,signoff,21.3,0.0,6.1,,0,9988.2,78774
118,bank-signoff-every-bank,itree_bank,signoff,30.1,0.0,11.1,,0,6126.6,41116
