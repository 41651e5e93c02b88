run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,2026-12-24,global place (stopped),,,,,,14854,111896
r02,2026-12-24,detailed place,-482.2,-278083.5,-11.7,0,,18447,138610
r03,2026-12-24,detailed place,-224.2,-82347.7,-11.7,0,,15675,114223
r04,2026-12-24,detailed place,-217.9,-86508.6,-12.3,0,,15567,113340
r05,2026-12-24,detailed place,8.2,0.0,-12.1,0,,16448,120388
r06,2026-12-24,detailed place,17.5,0.0,-12.4,0,,16281,118998
r07,2026-12-24,final,16.9,0.0,-4.5,0,6,17489,126497
r08,2026-12-24,final,8.3,0.0,-5.0,0,0,17657,125644
r09,2026-12-25,final,-27.4,-167.9,3.9,0,0,17766,126448
r10,2026-12-25,final,3.7,0.0,7.1,0,0,17794,126678
r12,2026-12-25,final (no sign-off),-0.4,-0.4,-15.4,0,0,17816,126965
r13,2026-12-26,final,5.4,0.0,3.1,0,0,17823,127036
r14,2026-12-26,final,5.2,0.0,5.5,0,0,17823,127035
b0_r14,2026-12-26,B0 final (sign-off open),2.1,0.0,3.7,0,0,17964,128346
r15,2026-12-27,final (development; clock misses),6.5,0.0,5.1,0,0,17832,126815
r16,2026-12-27,detailed route (development; before the ECO),-17.4,,-9.5,0,0,,
r17,2026-12-28,final (sign-off OPEN; database not rebuilt),16.9,0.0,4.0,0,0,17594,125032
r18,2026-12-29,tree stage,-0.5,-0.6,4.1,,,17138,120701
r18,2026-12-29,gate (passed),-14.1,-98.3,-7.4,0,,,
r18,2026-12-29,final (sign-off FAIL: electrical and rtl; RTL before 378aa38),7.9,0.0,2.7,0,0,17508,124204
r19,2026-12-30,tree stage,0.2,0.0,3.8,,,,
r19,2026-12-30,gate (passed),-23.6,-130.3,-11.1,0,,,
r19,2026-12-30,detailed route,,,,,0,,
