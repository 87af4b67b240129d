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
