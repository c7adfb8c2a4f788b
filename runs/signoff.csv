name,figure,value
gadolinite,bench_block_cycles,512
gadolinite,bench_latency_cycles,20
gadolinite,bench_latency_min_cycles,20
gadolinite,cell_area_um2,2872.73
gadolinite,core_area_um2,129509
gadolinite,die_area_um2,131236
gadolinite,excepted_endpoints,0
gadolinite,exceptions,3
gadolinite,hold_slack_ns,0.018541
gadolinite,latency_spread_cycles,0
gadolinite,period_ns,1
gadolinite,power_mw,228.764
gadolinite,setup_slack_ns,0.063858
gadolinite,synth_cells,8525
gadolinite,timed_endpoints,23870
gadolinite,wire_length_um,398475
gadolinite_freeze,bench_block_cycles,512
gadolinite_freeze,bench_latency_cycles,20
gadolinite_freeze,bench_latency_min_cycles,20
gadolinite_freeze,cell_area_um2,2874.59
gadolinite_freeze,core_area_um2,129509
gadolinite_freeze,die_area_um2,131236
gadolinite_freeze,excepted_endpoints,0
gadolinite_freeze,exceptions,3
gadolinite_freeze,hold_slack_ns,0.018537
gadolinite_freeze,latency_spread_cycles,0
gadolinite_freeze,period_ns,1
gadolinite_freeze,power_mw,228.772
gadolinite_freeze,setup_slack_ns,0.063858
gadolinite_freeze,synth_cells,8591
gadolinite_freeze,timed_endpoints,23875
gadolinite_freeze,wire_length_um,399263
gadolinite_gradient,bench_block_cycles,512
gadolinite_gradient,bench_latency_cycles,20
gadolinite_gradient,bench_latency_min_cycles,20
gadolinite_gradient,cell_area_um2,1762.37
gadolinite_gradient,core_area_um2,7657.18
gadolinite_gradient,die_area_um2,8041.16
gadolinite_gradient,excepted_endpoints,0
gadolinite_gradient,exceptions,1
gadolinite_gradient,hold_slack_ns,0.013067
gadolinite_gradient,period_ns,1
gadolinite_gradient,power_mw,18.9748
gadolinite_gradient,setup_slack_ns,0.032147
gadolinite_gradient,synth_cells,9039
gadolinite_gradient,timed_endpoints,11953
gadolinite_gradient,wire_length_um,75272.2
gadolinite_slice,bench_block_cycles,512
gadolinite_slice,bench_latency_cycles,20
gadolinite_slice,bench_latency_min_cycles,20
gadolinite_slice,cell_area_um2,3436.23
gadolinite_slice,core_area_um2,15088.3
gadolinite_slice,die_area_um2,15624.2
gadolinite_slice,excepted_endpoints,0
gadolinite_slice,exceptions,1
gadolinite_slice,hold_slack_ns,0.009389
gadolinite_slice,period_ns,1
gadolinite_slice,power_mw,39.2126
gadolinite_slice,setup_slack_ns,0.006938
gadolinite_slice,synth_cells,16708
gadolinite_slice,timed_endpoints,22217
gadolinite_slice,wire_length_um,250001
