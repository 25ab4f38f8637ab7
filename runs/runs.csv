run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-01-sizing,2026-12-25,89c71d2,synth,0.03,0.00,,,,1182500
place-01-first,2026-12-25,838c94b,place,0.00,0.00,,88 edges (0.0% of the die over 100%),,1234500
bench-01-reset,2026-12-25,10e2e3f,bench,,,,,,
place-02-scan,2026-12-25,3a79e02,place,0.00,0.00,-0.71 (no tree),,,
001-balanced-tree,2026-12-25,4d41cf5,cts,,,,,,
002-group-roots,2026-12-25,4d41cf5,cts,1.03,0.00,0.10,,,1327361
003-hold-margin,2026-12-25,4d41cf5,cts,1.03,0.00,0.05,,,1296266
004-extracted-timing,2026-12-25,3a79e02,final,0.75,0.00,0.10,32 edges (0.0% of the die over 100%),0,1529167
005-signoff-reads,2026-12-25,e92e1f7,final,0.77,0.00,0.10,32 edges (0.0% of the die over 100%),0,1528643
006-routed-roots,2026-12-25,36b97c7,final,0.75,0.00,0.06,32 edges (0.0% of the die over 100%),0,1528982
007-signoff-timing,2026-12-25,d87c467,final,0.75,0.00,0.07,32 edges (0.0% of the die over 100%),0,1532030
route-01-shift-ports,2026-12-25,ddd025b,final,0.79,0.00,0.10,,0,1533854
signoff-01,2026-12-25,fc5c1a6,signoff,0.92,0.00,0.11,0,no verdict,1533854
stagger-01,2026-12-25,47db23c,final,0.87,0.00,0.11,0,0,1537093
signoff-02,2026-12-25,2ac1d02,signoff,0.91,0.00,0.12,0,0,1537093
release-01,2026-12-25,15d4a40,release,0.91,0.00,0.12,0,0,1537093
synth-02-tables,2026-12-25,b92f861,synth,,,,,,
close-11,2026-12-25,0f4b3c2,final,0.66,0.00,0.03,0,0,1369355
signoff-03,2026-12-25,f4c9112,signoff,0.74,0.00,0.11,0,0,1369357
release-02,2026-12-25,b817068,release,0.74,0.00,0.11,0,0,1369357
synth-03-gates,2026-12-25,80f6a3f,synth,,,,,,
signoff-04,2026-12-25,80f6a3f,signoff,0.86,0.00,0.12,0,0,1396516
signoff-05,2026-12-25,b11df73,signoff,0.83,0.00,0.11,0,0,1399450
close-12,2026-12-25,b11df73,final,0.83,0.00,0.11,0,0,1399450
power-02-gating,2026-12-25,b11df73,signoff,0.83,0.00,0.11,0,0,1399450
power-01-still-flops,2026-12-25,f4c9112,signoff,0.74,0.00,0.11,0,0,1369357
release-03,2026-12-25,b11df73,release,0.83,0.00,0.11,0,0,1399450
bench-02-release,2026-12-26,e9dd741,bench,,,,,,
signoff-06,2026-12-26,f69bb74,signoff,0.83,0.00,0.11,0,0,1399450
release-04,2026-12-26,f69bb74,release,0.83,0.00,0.11,0,0,1399450
mutant-proofs-01,2026-12-26,0209a6c,equivalence,,,,,,
signoff-07,2026-12-26,502d9b2,signoff,0.73,0.00,0.12,0,0,1444212
correlation-02,2026-12-26,502d9b2,timing,0.73,0.00,0.12,,,
correlation-01,2026-12-26,30c2618,timing,0.72,0.00,0.11,,,
release-05,2026-12-26,502d9b2,release,0.73,0.00,0.12,0,0,1444212
eco-01,2026-12-26,4db7963,signoff,0.73,0.00,0.12,0,0,1444212
release-06,2026-12-26,4db7963,release,0.73,0.00,0.12,0,0,1444212
place-compact-01-try1,2026-12-26,,place,,,,25169 tracks (11.7% of the die over 100%),,
place-compact-01-try2,2026-12-26,,place,,,,11283 tracks (5.0% of the die over 100%),,
place-compact-01,2026-12-26,4b7a27f,place,-111.90,-251580.55,,693 tracks (0.0% of the die over 100%),,1232635
place-compact-01-try4,2026-12-26,b1a4497,place,,,,77 tracks (0.0% of the die over 100%),,
close-20,2026-12-26,b1a4497,final,0.65,0.00,0.13,0,0,1421684
signoff-08,2026-12-26,4ca2f97,signoff,0.66,0.00,0.13,0,0,1421684
release-07,2026-12-26,4ca2f97,release,0.66,0.00,0.13,0,0,1421684
release-08,2026-12-26,610cca8,signoff,0.66,0.00,0.13,0,0,1421684
stagger-02-14,2026-12-27,b8cde14,final,0.62,0.00,0.11,,,
stagger-02-17-10-16,2026-12-27,b8cde14,final,0.69,0.00,0.11,,,
stagger-02-17-10-15,2026-12-27,b8cde14,final,0.67,0.00,0.07,,,
signoff-09,2026-12-27,ca3f5d2,signoff,0.64,0.00,0.12,0,0,1428697
release-09,2026-12-27,25890e1,signoff,0.64,0.00,0.12,0,0,1428697
