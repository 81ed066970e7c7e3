run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,2026-12-23,uncommitted,place,15.8,0.0,21.0,n/a,n/a,17619
place-02,2026-12-23,uncommitted,place,-92.7,-2305.0,21.4,n/a,n/a,17840
place-03,2026-12-23,uncommitted,place,49.9,0.0,21.2,n/a,n/a,17992
place-04,2026-12-23,uncommitted,place,60.5,0.0,20.4,n/a,n/a,15831
place-05,2026-12-23,uncommitted,place,49.6,0.0,20.6,n/a,n/a,15857
synth-entries-4,2026-12-23,uncommitted,synth,n/a,n/a,n/a,n/a,n/a,14134
synth-entries-6,2026-12-23,uncommitted,synth,n/a,n/a,n/a,n/a,n/a,14689
synth-entries-8,2026-12-23,uncommitted,synth,n/a,n/a,n/a,n/a,n/a,15283
scan-01,2026-12-23,00bfb64,place,53.5,0.0,20.6,n/a,n/a,n/a
clock-01,2026-12-23,00bfb64,clock_tree,50.1,0.0,15.0,n/a,n/a,n/a
route-01,2026-12-23,00bfb64,signoff,62.9,0.0,4.5,0,0,15975
route-02,2026-12-23,312e597,signoff,38.5,0.0,9.8,0,0,15988
signoff-01,2026-12-23,e6cec73,signoff,38.5,0.0,9.8,0,0,15988
signoff-02,2026-12-23,4d0b92b,signoff,38.5,0.0,9.8,0,0,15988
release-1.0,2026-12-23,d166991,signoff,38.5,0.0,9.8,0,0,15988
eco-01,2026-12-23,e59e466,eco,32.3,0.0,10.8,0,0,15991
signoff-03,2026-12-23,e59e466,signoff,38.5,0.0,9.8,0,0,15991
release-1.1,2026-12-23,fdb1482,signoff,38.5,0.0,9.8,0,0,15991
spares-01,2026-12-24,c10904a,spares,32.2,0.0,10.8,0,0,16109
signoff-04,2026-12-24,c28acf1,signoff,38.5,0.0,9.8,0,0,16109
release-1.2,2026-12-24,2272577,signoff,38.5,0.0,9.8,0,0,16109
eco2-01,2026-12-24,0fd7481,eco2,32.2,0.0,10.8,0,0,16109
signoff-05,2026-12-24,511c1ad,signoff,38.5,0.0,9.8,0,0,16109
fast-01,2026-12-24,b4cdbfd,signoff,56.0,0.0,12.5,0,0,16139
release-1.4,2026-12-24,e4dbd84,signoff,56.0,0.0,12.5,0,0,16139
lp-01,2026-12-25,0fc2c8f,signoff,55.7,0.0,7.8,0,0,16347
