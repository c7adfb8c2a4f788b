name,figure,value
gadolinite,bench_block_cycles,512
gadolinite,bench_latency_cycles,20
gadolinite,bench_latency_min_cycles,20
gadolinite,cell_area_um2,3177.23
gadolinite,core_area_um2,129509
gadolinite,die_area_um2,131236
gadolinite,excepted_endpoints,0
gadolinite,exceptions,3
gadolinite,hold_slack_ns,0.008352
gadolinite,latency_spread_cycles,0
gadolinite,period_ns,1
gadolinite,power_mw,184.409
gadolinite,setup_slack_ns,0.063576
gadolinite,synth_cells,8546
gadolinite,timed_endpoints,24350
gadolinite,wire_length_um,397400
gadolinite_errdrop,bench_block_cycles,512
gadolinite_errdrop,bench_latency_cycles,20
gadolinite_errdrop,bench_latency_min_cycles,20
gadolinite_errdrop,cell_area_um2,3179.1
gadolinite_errdrop,core_area_um2,129509
gadolinite_errdrop,die_area_um2,131236
gadolinite_errdrop,excepted_endpoints,0
gadolinite_errdrop,exceptions,3
gadolinite_errdrop,hold_slack_ns,0.008352
gadolinite_errdrop,latency_spread_cycles,0
gadolinite_errdrop,period_ns,1
gadolinite_errdrop,power_mw,184.425
gadolinite_errdrop,setup_slack_ns,0.046492
gadolinite_errdrop,synth_cells,8557
gadolinite_errdrop,timed_endpoints,24355
gadolinite_errdrop,wire_length_um,398729
gadolinite_freeze,bench_block_cycles,512
gadolinite_freeze,bench_latency_cycles,20
gadolinite_freeze,bench_latency_min_cycles,20
gadolinite_freeze,cell_area_um2,3179.1
gadolinite_freeze,core_area_um2,129509
gadolinite_freeze,die_area_um2,131236
gadolinite_freeze,excepted_endpoints,0
gadolinite_freeze,exceptions,3
gadolinite_freeze,hold_slack_ns,0.008352
gadolinite_freeze,latency_spread_cycles,0
gadolinite_freeze,period_ns,1
gadolinite_freeze,power_mw,184.419
gadolinite_freeze,setup_slack_ns,0.063576
gadolinite_freeze,synth_cells,8555
gadolinite_freeze,timed_endpoints,24355
gadolinite_freeze,wire_length_um,398304
gadolinite_gradient,bench_block_cycles,512
gadolinite_gradient,bench_latency_cycles,20
gadolinite_gradient,bench_latency_min_cycles,20
gadolinite_gradient,cell_area_um2,1705.16
gadolinite_gradient,core_area_um2,7657.18
gadolinite_gradient,die_area_um2,8041.16
gadolinite_gradient,excepted_endpoints,0
gadolinite_gradient,exceptions,1
gadolinite_gradient,hold_slack_ns,0.0133
gadolinite_gradient,period_ns,1
gadolinite_gradient,power_mw,14.9276
gadolinite_gradient,setup_slack_ns,0.028781
gadolinite_gradient,synth_cells,8791
gadolinite_gradient,timed_endpoints,11641
gadolinite_gradient,wire_length_um,71673.4
gadolinite_slice,bench_block_cycles,512
gadolinite_slice,bench_latency_cycles,20
gadolinite_slice,bench_latency_min_cycles,20
gadolinite_slice,cell_area_um2,3356.56
gadolinite_slice,core_area_um2,15088.3
gadolinite_slice,die_area_um2,15624.2
gadolinite_slice,excepted_endpoints,0
gadolinite_slice,exceptions,1
gadolinite_slice,hold_slack_ns,0.005357
gadolinite_slice,period_ns,1
gadolinite_slice,power_mw,33.0623
gadolinite_slice,setup_slack_ns,0.004899
gadolinite_slice,synth_cells,16400
gadolinite_slice,timed_endpoints,21103
gadolinite_slice,wire_length_um,258499
