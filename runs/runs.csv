run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,2026-12-24,global place (stopped),,,,,,14854,111896
r02,2026-12-24,detailed place,-482.2,-278083.5,-11.7,0,,18447,138610
