run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-01-sizing,2026-12-25,89c71d2,synth,0.03,0.00,,,,1182500
place-01-first,2026-12-25,838c94b,place,0.00,0.00,,88 edges (0.0% of the die over 100%),,1234500
bench-01-reset,2026-12-25,10e2e3f,bench,,,,,,
place-02-scan,2026-12-25,3a79e02,place,0.00,0.00,-0.71 (no tree),,,
