name,figure,value
afs,bench_af_latency_cycles,68
afs,bench_frame_cycles,587456
afs,bench_row_cycles,544
afs,cell_area_um2,16976.5
afs,core_area_um2,52437.6
afs,die_area_um2,54328.1
afs,excepted_endpoints,86
afs,exceptions,20
afs,hold_slack_ns,0.002477
afs,max_delays_ns,1.261
afs,period_ns,1.111
afs,power_mw,151.663
afs,setup_slack_ns,0.005583
afs,synth_cells,114018
afs,timed_endpoints,74588
afs,wire_length_um,1.1769e+06
afs_droop_seen,bench_af_latency_cycles,71
afs_droop_seen,bench_frame_cycles,587456
afs_droop_seen,bench_row_cycles,544
afs_droop_seen,cell_area_um2,16630.4
afs_droop_seen,core_area_um2,52437.6
afs_droop_seen,die_area_um2,54328.1
afs_droop_seen,excepted_endpoints,86
afs_droop_seen,exceptions,20
afs_droop_seen,hold_slack_ns,0.001084
afs_droop_seen,max_delays_ns,1.261
afs_droop_seen,period_ns,1.111
afs_droop_seen,power_mw,152.079
afs_droop_seen,setup_slack_ns,0.001148
afs_droop_seen,synth_cells,114090
afs_droop_seen,timed_endpoints,74592
afs_droop_seen,wire_length_um,996566
