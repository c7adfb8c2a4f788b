# SETUP BEFORE DETAILED ROUTING
# Setup usually gains 20 to 45 ps from global to detailed routing, so a route whose functional setup misses
# by more than ROUTE_SETUP_FLOOR is kept aside and the flow stops before the long detailed route.
set functional_starts [concat [delete_from_list [all_inputs] [get_ports {scan_en clk}]] [all_registers -clock_pins]]
set worst_path [find_timing_paths -from $functional_starts -path_delay max -sort_by_slack -group_path_count 1]
set setup_slack [get_property [lindex $worst_path 0] slack]
set hold_path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
set hold_slack [get_property [lindex $hold_path 0] slack]
utl::info FLW 980 [format "Global route: functional setup slack %.1f ps, hold slack %.1f ps." $setup_slack $hold_slack]
report_checks -path_delay max -from $functional_starts -format end -group_path_count 10

if { $setup_slack < -$::env(ROUTE_SETUP_FLOOR) } {
  write_db $::env(RESULTS_DIR)/5_1_grt-slow.odb
  utl::error FLW 981 [format "Setup misses by %.1f ps after global routing, over the %s ps allowed." \
    [expr { -$setup_slack }] $::env(ROUTE_SETUP_FLOOR)]
}
