run,id,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,bank-first-place,itree_bank,place,24.6,0.0,-5.1,0.0986,,12619.2,38366
002,bank-53pct,itree_bank,place,11.3,0.0,-4.8,0.0984,,12623.3,38273
003,sched-first-place,itree_sched,place,-117.0,-26090.4,-17.9,,,2893.6,22514
004,sched-48pct,itree_sched,place,-132.4,-23584.1,-17.9,0.0985,,2889.5,22561
005,top-first-place,itree,place,-568.6,-130567.6,3.0,0.1000,,112941.0,58683
