name,figure,value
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
gadolinite_numbering,bench_block_cycles,512
gadolinite_numbering,bench_latency_cycles,20
gadolinite_numbering,bench_latency_min_cycles,20
gadolinite_numbering,cell_area_um2,3280.19
gadolinite_numbering,core_area_um2,129509
gadolinite_numbering,die_area_um2,131236
gadolinite_numbering,excepted_endpoints,0
gadolinite_numbering,exceptions,3
gadolinite_numbering,hold_slack_ns,0.018883
gadolinite_numbering,latency_spread_cycles,0
gadolinite_numbering,period_ns,1
gadolinite_numbering,power_mw,184.632
gadolinite_numbering,setup_slack_ns,0.062122
gadolinite_numbering,synth_cells,8690
gadolinite_numbering,timed_endpoints,24402
gadolinite_numbering,wire_length_um,399072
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
