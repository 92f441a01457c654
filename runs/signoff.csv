name,figure,value
rde_slice,bench_ack_latency_cycles,10
rde_slice,bench_ingress_beats_per_kcycle,1000
rde_slice,cell_area_um2,4285.59
rde_slice,core_area_um2,19857.3
rde_slice,die_area_um2,20577.3
rde_slice,excepted_endpoints,0
rde_slice,exceptions,4
rde_slice,hold_slack_ns,0.00514
rde_slice,period_ns,0.941
rde_slice,power_mw,67.2814
rde_slice,setup_slack_ns,0.034875
rde_slice,synth_cells,23493
rde_slice,timed_endpoints,28824
rde_slice,wire_length_um,296167
rde_slice-1125,bench_ack_latency_cycles,10
rde_slice-1125,bench_ingress_beats_per_kcycle,1000
rde_slice-1125,cell_area_um2,4348.09
rde_slice-1125,core_area_um2,19857.3
rde_slice-1125,die_area_um2,20577.3
rde_slice-1125,excepted_endpoints,0
rde_slice-1125,exceptions,4
rde_slice-1125,hold_slack_ns,0.008771
rde_slice-1125,period_ns,0.888
rde_slice-1125,power_mw,69.9335
rde_slice-1125,setup_slack_ns,0.016942
rde_slice-1125,synth_cells,23594
rde_slice-1125,timed_endpoints,28824
rde_slice-1125,wire_length_um,292962
rde_top,bench_ack_latency_cycles,10
rde_top,bench_ingress_beats_per_kcycle,1000
rde_top,cell_area_um2,8077.6
rde_top,core_area_um2,12232.7
rde_top,die_area_um2,99627.8
rde_top,excepted_endpoints,1474
rde_top,exceptions,20
rde_top,hold_slack_ns,0.005945
rde_top,max_delays_ns,5.323
rde_top,period_ns,0.941
rde_top,power_mw,299.434
rde_top,setup_slack_ns,0.020499
rde_top,synth_cells,29421
rde_top,timed_endpoints,64678
rde_top,wire_length_um,840736
rde_top-1125,bench_ack_latency_cycles,10
rde_top-1125,bench_ingress_beats_per_kcycle,1000
rde_top-1125,cell_area_um2,8016.62
rde_top-1125,core_area_um2,12232.7
rde_top-1125,die_area_um2,99627.8
rde_top-1125,excepted_endpoints,1476
rde_top-1125,exceptions,20
rde_top-1125,hold_slack_ns,0.007709
rde_top-1125,max_delays_ns,5.164
rde_top-1125,period_ns,0.888
rde_top-1125,power_mw,311.697
rde_top-1125,setup_slack_ns,0.030375
rde_top-1125,synth_cells,29594
rde_top-1125,timed_endpoints,64682
rde_top-1125,wire_length_um,841839
rde_top-eco,bench_ack_latency_cycles,10
rde_top-eco,bench_ingress_beats_per_kcycle,1000
rde_top-eco,cell_area_um2,8078.4
rde_top-eco,core_area_um2,12232.7
rde_top-eco,die_area_um2,99627.8
rde_top-eco,excepted_endpoints,1476
rde_top-eco,exceptions,20
rde_top-eco,hold_slack_ns,0.005591
rde_top-eco,max_delays_ns,5.323
rde_top-eco,period_ns,0.941
rde_top-eco,power_mw,299.437
rde_top-eco,setup_slack_ns,0.020122
rde_top-eco,synth_cells,29650
rde_top-eco,timed_endpoints,64682
rde_top-eco,wire_length_um,840917
