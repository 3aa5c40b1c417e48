name,figure,value
frx_context,bench_cycles,12066
frx_context,bench_egress_beats_per_cycle,1
frx_context,bench_ingress_beats_per_cycle,1
frx_context,bench_peak_descriptors_per_cycle,8
frx_context,bench_steady_descriptors_per_cycle,0.827
frx_context,bench_sustained_descriptors_per_cycle,5.307
frx_context,cell_area_um2,4938.74
frx_context,core_area_um2,10908.8
frx_context,die_area_um2,11145
frx_context,excepted_endpoints,0
frx_context,exceptions,2
frx_context,hold_slack_ns,0.002107
frx_context,period_ns,0.88889
frx_context,power_mw,31.4511
frx_context,setup_slack_ns,0.000816
frx_context,synth_cells,29536
frx_context,timed_endpoints,25482
frx_context,wire_length_um,186629
frx_context-eco,bench_cycles,12022
frx_context-eco,bench_egress_beats_per_cycle,1
frx_context-eco,bench_ingress_beats_per_cycle,1
frx_context-eco,bench_peak_descriptors_per_cycle,8
frx_context-eco,bench_steady_descriptors_per_cycle,0.827
frx_context-eco,bench_sustained_descriptors_per_cycle,5.298
frx_context-eco,cell_area_um2,4973.78
frx_context-eco,core_area_um2,10908.8
frx_context-eco,die_area_um2,11145
frx_context-eco,eco_cells_added_and_moved,740
frx_context-eco,eco_cells_removed,428
frx_context-eco,eco_cells_resized,298
frx_context-eco,excepted_endpoints,0
frx_context-eco,exceptions,2
frx_context-eco,hold_slack_ns,0.002229
frx_context-eco,period_ns,0.88889
frx_context-eco,power_mw,31.5247
frx_context-eco,setup_slack_ns,-0.294808
frx_context-eco,synth_cells,29683
frx_context-eco,timed_endpoints,25498
frx_context-eco,wire_length_um,194595
frx_gather,bench_cycles,12066
frx_gather,bench_egress_beats_per_cycle,1
frx_gather,bench_ingress_beats_per_cycle,1
frx_gather,bench_peak_descriptors_per_cycle,8
frx_gather,bench_steady_descriptors_per_cycle,0.827
frx_gather,bench_sustained_descriptors_per_cycle,5.307
frx_gather,cell_area_um2,7052.24
frx_gather,core_area_um2,25537.9
frx_gather,die_area_um2,25992.8
frx_gather,excepted_endpoints,0
frx_gather,exceptions,2
frx_gather,hold_slack_ns,0.002048
frx_gather,period_ns,0.88889
frx_gather,power_mw,110.292
frx_gather,setup_slack_ns,0.002221
frx_gather,synth_cells,45771
frx_gather,timed_endpoints,32618
frx_gather,wire_length_um,569912
frx_top,bench_cycles,12066
frx_top,bench_egress_beats_per_cycle,1
frx_top,bench_ingress_beats_per_cycle,1
frx_top,bench_peak_descriptors_per_cycle,8
frx_top,bench_steady_descriptors_per_cycle,0.827
frx_top,bench_sustained_descriptors_per_cycle,5.307
frx_top,cell_area_um2,13927.2
frx_top,core_area_um2,117448
frx_top,die_area_um2,120534
frx_top,excepted_endpoints,16
frx_top,exceptions,11
frx_top,hold_slack_ns,-0.036853
frx_top,max_delays_ns,0.88889
frx_top,period_ns,0.88889
frx_top,power_mw,259.121
frx_top,setup_slack_ns,-0.240394
frx_top,synth_cells,61339
frx_top,timed_endpoints,94802
frx_top,wire_length_um,1.2618e+06
