run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r00-first-synthesis,2026-12-21,b698a43,synthesis (count),,,,,,
r01-grid-tie-cells,2026-12-21,uncommitted,floorplan (stopped at grid check),,,,,,
r02-place-supplies,2026-12-21,uncommitted,global placement (stopped at checks),,,,,,
r03-place-checks,2026-12-21,uncommitted,global placement,,,,,,
r04-place-timing,2026-12-21,uncommitted,detailed placement,-173.3,-1844.6,-12.1,,,26353
r05-cts-scan-enable,2026-12-21,uncommitted,clock tree (no repair),-290.6,-9381.0,-99.7,,,26353
r06-place-setup-repair,2026-12-21,uncommitted,detailed placement,3.9,0.0,-11.7,,,25104
r07-ci-keepout,2026-12-21,uncommitted,global placement,,,,,,25221
r08-cts-memory-clocks,2026-12-21,uncommitted,clock tree (stopped in hold repair),,,-58.5,,,
r09-cts-memory-leaves,2026-12-21,uncommitted,clock tree (stopped in hold repair),,,-59.2,,,
r10-cts-hold-margin,2026-12-21,uncommitted,clock tree,-4.0,-4.0,4.0,,,26270
r11-global-route,2026-12-21,05901c8,global route (repair after it not finished),,,,0,,
r12-global-route-repair,2026-12-21,904fe5a,global route (stopped in hold repair),-250.5,-12510.9,-148.4,0,,
r13-first-pass-gds,2026-12-21,f858b3a,GDS (no repair after global route; detailed route stopped after 3 passes),-1433.5,-361800,-148.1,0,9248,26271
r14-column-gap,2026-12-21,uncommitted,clock tree (global route stopped in extra iteration 28),8.6,0.0,6.0,,,
r15-edge-floorplan,2026-12-21,uncommitted (next commit),global route with repair,5.2,0.0,6.0,0,,25978
r16-port-registers-route,2026-12-21,75a5816 (worktree),detailed route (stopped in pass 1),0.1,0.0,,0,45388,
r17-closure-route,2026-12-22,719199f,GDS after the ECO stage (whole sign-off run),0.08,0.0,1.2,0,0,16526
r18-fixed-outline-groute,2026-12-22,1884981 (worktree),global route with repair,-29.0,,,0,,
r19-fixed-outline-route,2026-12-22,2596a35 (ECO of 142ba40),GDS after the ECO stage (no sign-off run; 40 slew misses),1.1,0.0,2.2,0,0,16618
r20-clean-checkout-fanout,2026-12-22,dc5b38d (ECO of 142ba40; clean clone),GDS after the ECO stage (523 slew misses; no sign-off run),1.5,0.0,2.2,0,0,
r21-groute-second-slew-repair,2026-12-22,commit adding runs/r21 (scratch build from r19 4_cts),global route with repair (0 pins over 256 ps at the estimate),-19.5,,,0,,
r22-clean-checkout-signoff,2026-12-22,3fad21f (clean clone),whole sign-off (SIGNOFF OPEN; 8 slew misses at FF),2.2,0.0,1.9,0,0,16621
r23-eco-skew-slew,2026-12-22,1e65bce (clean clone; ECO stage at 13ae96d),final database (third skew attempt; 8 slew misses at FF unchanged),2.2,,2.1,0,,
r24-eco-net-split,2026-12-23,a7cdb6e and 1fdcc9a (clone with the r23 stage databases),net split in the ECO stage (detailed route stopped: 98 spacing violations),,,,0,98,
r25-groute-split,2026-12-23,3987873 (a clone with an empty build folder),whole sign-off (SIGNOFF FAIL on the stale slew pending row only; 0 slew misses),2.1,0.0,1.8,0,0,16627
r26-signoff-pass,2026-12-23,a922304 (r25's clone and build folder),whole sign-off of r25's final database (SIGNOFF PASS),2.1,0.0,1.8,0,0,16627
r27-release,2026-12-23,81839a3 (r25's clone and build folder),release run of r25's final database (SIGNOFF PASS; release),2.1,0.0,1.8,0,0,16627
r28-clean-signoff,2026-12-23,a892f3b (a fresh clone with an empty build folder),make signoff from RTL to sign-off (SIGNOFF PASS; every figure as r26),2.1,0.0,1.8,0,0,16627
r29-release-1.1,2026-12-23,45f156e (r28's clone and build folder),release run of r28's final database (SIGNOFF PASS; release),2.1,0.0,1.8,0,0,16627
r30-eco-route-trial,2026-12-24,e731bb3 insertion and bb049ad route session (r28's final database),ECO droop_seen: insertion and route trial with guides on the 35 touched nets (stopped by DRT-1231 at 45% of pass 0; 90 violations at 30%),,,,,90,
r31-eco-droop-seen,2026-12-24,e731bb3 stage scripts with eco/droop_seen_names.py (r28's final database),ECO droop_seen to GDS and its sign-off (SIGNOFF FAIL on goals: 48396 nets rerouted against 35; with that goal pending SIGNOFF OPEN 29 passed),1.1,0.0,1.1,0,0,16630
r32-eco-held-route-trial,2026-12-24,a02a005 to 7681d66 (stage scripts; r31's and then r33's placed ECO database),ECO droop_seen: route with every untouched wire held as special wires (35 nets routed to 0 router violations; from the fifth try on the release finds every held wire unchanged; not signed off),,,,,,
r33-clean-signoff-eco,2026-12-24,a02a005 to afd273e (make signoff) and 8c0bec5 (make eco-signoff) in a fresh clone with an empty build folder,make signoff: base SIGNOFF PASS (every figure as r28); ECO held route SIGNOFF FAIL on routing (19 corner-spacing violations) and drc (7 markers) with goals open (103 nets rerouted against 35),2.1,0.0,1.8,0,19,16630
r34-eco-route-rounds,2026-12-24,efa1af3 (make eco-signoff on r33's base and placed ECO databases),ECO droop_seen: route in six rounds each checked by the router's checker (0 markers left); sign-off routing 0 violations and DRC clean; 139 nets rerouted against 35 (pending); second sign-off with the stale rows removed SIGNOFF OPEN 29 passed (goals),2.1,0.0,1.8,0,0,16630
r35-clean-signoff-rounds,2026-12-24,b18c5aa (make signoff in a fresh clone with an empty build folder),make signoff: base SIGNOFF PASS afs 29 passed (figures as r28); stopped with the machine in the ECO's fourth route round (no ECO sign-off),,,,0,0,
r36-eco-free-sites,2026-12-25,b18c5aa with the change of fa90dd5 uncommitted (make eco-route on r33's base database),ECO droop_seen: new cells on sites that no other net's wire reaches; route in five rounds to 0 markers routing 58 distinct nets (35 touched and 23 base nets); sign-off stopped with the machine,,,,,,
r37-clean-signoff-restore,2026-12-25,fe0fc77 (make signoff in a fresh clone with an empty build folder),make signoff: base SIGNOFF PASS afs 29 passed (figures as r28); ECO on free sites with the route in five rounds and four restore passes: SIGNOFF OPEN afs_droop_seen 29 passed (goals: 49 nets rerouted against 35; routing 0 violations; DRC and LVS clean),2.1,0.0,1.3,0,0,16630
r38-layout-union-ports,2026-12-25,cf7dbb7 (make place and make groute in the main checkout with an empty build folder),release 1.2 from its RTL: global route stopped after 1 h 34 min with horizontal overflow at the south register-file channels (about 450 edges at each report),,,,450,,
r39-place-density,2026-12-25,cf7dbb7 with PLACE_DENSITY 0.56 (make groute on r38's floorplan),global route trial: more overflow than r38 (1848 edges at the 10th iteration); stopped,,,,1848,,
r40-channel-ends,2026-12-25,cf7dbb7 with the channel blockages 8 um past the macros (make groute on r38's synthesis),global route trial: 448 overflowing edges at the 15th iteration and no convergence; stopped,,,,448,,
r41-layer-adjustments,2026-12-25,cf7dbb7 with the adjustments of 76aa9c6 (make groute on r38's tree database),global route 0 overflow; setup -303.7 ps before repair on u_seam.draining (the cause mended in 318d618); stopped during repair,-303.7,-144799.5,-20.1,0,,
r42-clean-signoff,2026-12-25,318d618 (make final in a fresh clone with an empty build folder; then signoff run -j 12 --record and the own checks side by side),release 1.2 laid out from its RTL: routing 0 violations; DRC and LVS clean; slack FAIL (setup -10.9 ps at SS in the seam unit's group search; hold -14.3 ps at FF from scan_in[3]); clocks FAIL (clock slew 93.8 ps at TT on 2 pins); SIGNOFF FAIL afs 25 passed (failed: slack and clocks),-10.9,-96.4,-14.3,0,0,
r43-layout-repair-passes,2026-12-26,4015a0a (make final in a fresh clone from 78ff5fe; global route again at 8307927 and the ECO stage at 4015a0a; then signoff run -j 12 --record and the own checks side by side),release 1.2 laid out with the flow's timing mended: routing 0 violations; DRC and LVS clean; slack PASS (setup +5.0 ps at SS; hold +2.1 ps at FF); clocks FAIL (clock slew 74.6 ps at TT on u_tracker.af_valid_o/CLK); SIGNOFF FAIL afs (failed: clocks),5.0,0.0,2.1,0,0,
r44-signoff-own-leaf,2026-12-26,4f5e784 (make final from the tree stage on in a fresh clone with r43's synthesis and placement copied into its empty build folder; then signoff run -j 12 --record and the own checks side by side),release 1.2 laid out again with a leaf buffer of its own for a flop above the leaves: routing 0 violations; DRC and LVS clean; slack PASS (setup +5.6 ps at SS; hold +2.5 ps at FF); clocks PASS (clock slew at most 20.9 ps at TT); SIGNOFF PASS afs 27 passed,5.6,0.0,2.5,0,0,
r45-release-1.2,2026-12-26,9edcf1d (signoff run --release -j 8 in a fresh clone with r44's build; make views beside it),release 1.2: SIGNOFF PASS afs 29 passed (lock and record 18 of 18 among them); views written at 9edcf1d; figures equal r44's,5.6,0.0,2.5,0,0,
r46-bench-sensor-depth,2026-12-27,f915a95 (signoff run --only lock;design;bench;coverage;mutants -j 8 and two copies of the RTL with a fault each),bench cases for two faults made by hand: bench 12 of 12 runs pass; coverage 99.84% lines and 98.48% branches; mutants 30 of 30 and 16 of 20; each fault copy fails its run (reset and tracker); SIGNOFF PARTIAL afs 5 passed,,,,,,
