name,figure,value
afs,bench_af_latency_cycles,71
afs,bench_frame_cycles,587456
afs,bench_row_cycles,544
afs,cell_area_um2,16627.2
afs,core_area_um2,52437.6
afs,die_area_um2,54328.1
afs,excepted_endpoints,82
afs,exceptions,16
afs,hold_slack_ns,0.001845
afs,max_delays_ns,1.261
afs,period_ns,1.111
afs,power_mw,152.072
afs,setup_slack_ns,0.002083
afs,synth_cells,113391
afs,timed_endpoints,74572
afs,wire_length_um,996285
