name,figure,value
rde_slice,bench_ack_latency_cycles,10
rde_slice,bench_ingress_beats_per_kcycle,1000
rde_slice,cell_area_um2,4351.71
rde_slice,core_area_um2,19857.3
rde_slice,die_area_um2,20577.3
rde_slice,excepted_endpoints,0
rde_slice,exceptions,4
rde_slice,hold_slack_ns,0.006102
rde_slice,period_ns,0.941
rde_slice,power_mw,67.3188
rde_slice,setup_slack_ns,0.026589
rde_slice,synth_cells,23493
rde_slice,timed_endpoints,28824
rde_slice,wire_length_um,293724
rde_top,bench_ack_latency_cycles,10
rde_top,bench_ingress_beats_per_kcycle,1000
rde_top,cell_area_um2,8712.77
rde_top,core_area_um2,12232.7
rde_top,die_area_um2,99627.8
rde_top,excepted_endpoints,1474
rde_top,exceptions,20
rde_top,hold_slack_ns,0.008058
rde_top,max_delays_ns,5.323
rde_top,period_ns,0.941
rde_top,power_mw,300.469
rde_top,setup_slack_ns,0.028063
rde_top,synth_cells,29658
rde_top,timed_endpoints,64678
rde_top,wire_length_um,839495
