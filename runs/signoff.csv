name,figure,value
rde_slice,bench_ack_latency_cycles,10
rde_slice,bench_ingress_beats_per_kcycle,1000
rde_slice,cell_area_um2,4346.91
rde_slice,core_area_um2,19857.3
rde_slice,die_area_um2,20577.3
rde_slice,excepted_endpoints,0
rde_slice,exceptions,4
rde_slice,hold_slack_ns,0.005151
rde_slice,period_ns,0.941
rde_slice,power_mw,67.3
rde_slice,setup_slack_ns,0.044802
rde_slice,synth_cells,23493
rde_slice,timed_endpoints,28824
rde_slice,wire_length_um,298015
