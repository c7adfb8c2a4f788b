source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SLACK
# The flow times scan_en as a free input at the functional period; sign-off holds it at 0 in
# func and times it at 10 ns in shift, so its paths are reported apart.
set functional_starts [concat [delete_from_list [all_inputs] [get_ports {scan_en clk}]] [all_registers -clock_pins]]
set worst_path [find_timing_paths -from $functional_starts -path_delay max -sort_by_slack -group_path_count 1]
set hold_path [find_timing_paths -from $functional_starts -path_delay min -sort_by_slack -group_path_count 1]
puts "=== SLOW CORNER"
puts [format "functional setup slack %.1f ps" [get_property [lindex $worst_path 0] slack]]
puts [format "functional hold slack %.1f ps" [get_property [lindex $hold_path 0] slack]]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# WORST PATHS
puts "=== WORST PATHS"
report_checks -path_delay max -from $functional_starts -format end -group_path_count 10
report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 3
report_checks -path_delay max -from $functional_starts -fields {fanout cap slew} -digits 1

# CONGESTION
puts "=== CONGESTION"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
