name,figure,value
civet_drp,bench_codes_per_cycle,7.153
civet_drp,bench_latency_cycles,13
civet_drp,cell_area_um2,5988.79
civet_drp,core_area_um2,121233
civet_drp,die_area_um2,121940
civet_drp,excepted_endpoints,96
civet_drp,exceptions,7
civet_drp,hold_slack_ns,0.003111
civet_drp,max_delays_ns,0.909
civet_drp,period_ns,0.909
civet_drp,power_mw,331.736
civet_drp,setup_slack_ns,0.012489
civet_drp,synth_cells,26064
civet_drp,timed_endpoints,34490
civet_drp,wire_length_um,329139
civet_drp_b0,bench_codes_per_cycle,7.153
civet_drp_b0,bench_latency_cycles,13
civet_drp_b0,cell_area_um2,6001.1
civet_drp_b0,core_area_um2,121233
civet_drp_b0,die_area_um2,121940
civet_drp_b0,excepted_endpoints,96
civet_drp_b0,exceptions,7
civet_drp_b0,hold_slack_ns,0.000524
civet_drp_b0,max_delays_ns,0.909
civet_drp_b0,period_ns,0.909
civet_drp_b0,power_mw,332.106
civet_drp_b0,setup_slack_ns,0.009013
civet_drp_b0,synth_cells,26064
civet_drp_b0,timed_endpoints,34490
civet_drp_b0,touched_instances,299
civet_drp_b0,wire_length_um,329246
drp_slice,bench_codes_per_cycle,7.153
drp_slice,bench_latency_cycles,13
drp_slice,cell_area_um2,2584.38
drp_slice,core_area_um2,15727.4
drp_slice,die_area_um2,16295.7
drp_slice,excepted_endpoints,0
drp_slice,exceptions,2
drp_slice,hold_slack_ns,0.00518
drp_slice,period_ns,0.909
drp_slice,power_mw,56.6598
drp_slice,setup_slack_ns,0.008617
drp_slice,synth_cells,14132
drp_slice,timed_endpoints,12958
drp_slice,wire_length_um,147236
drp_slice_b0,bench_codes_per_cycle,7.153
drp_slice_b0,bench_latency_cycles,13
drp_slice_b0,cell_area_um2,2619.37
drp_slice_b0,core_area_um2,15727.4
drp_slice_b0,die_area_um2,16295.7
drp_slice_b0,excepted_endpoints,0
drp_slice_b0,exceptions,2
drp_slice_b0,hold_slack_ns,0.0006
drp_slice_b0,period_ns,0.909
drp_slice_b0,power_mw,56.7047
drp_slice_b0,setup_slack_ns,0.007147
drp_slice_b0,synth_cells,14132
drp_slice_b0,timed_endpoints,12958
drp_slice_b0,touched_instances,409
drp_slice_b0,wire_length_um,148537
drp_switch,bench_codes_per_cycle,7.153
drp_switch,bench_latency_cycles,13
drp_switch,cell_area_um2,4359.43
drp_switch,core_area_um2,13824.8
drp_switch,die_area_um2,14499.1
drp_switch,excepted_endpoints,0
drp_switch,exceptions,2
drp_switch,hold_slack_ns,0.005254
drp_switch,period_ns,0.909
drp_switch,power_mw,83.718
drp_switch,setup_slack_ns,0.011051
drp_switch,synth_cells,26869
drp_switch,timed_endpoints,20322
drp_switch,wire_length_um,291613
drp_switch_b0,bench_codes_per_cycle,7.153
drp_switch_b0,bench_latency_cycles,13
drp_switch_b0,cell_area_um2,4382.53
drp_switch_b0,core_area_um2,13824.8
drp_switch_b0,die_area_um2,14499.1
drp_switch_b0,excepted_endpoints,0
drp_switch_b0,exceptions,2
drp_switch_b0,hold_slack_ns,0.000894
drp_switch_b0,period_ns,0.909
drp_switch_b0,power_mw,83.8488
drp_switch_b0,setup_slack_ns,0.007076
drp_switch_b0,synth_cells,26869
drp_switch_b0,timed_endpoints,20322
drp_switch_b0,touched_instances,1006
drp_switch_b0,wire_length_um,292242
