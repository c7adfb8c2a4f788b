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

# CLOCK ON GLOBAL ROUTES
# The tree is judged here before detailed routing: the spread of the registers' clock arrival at the slow
# corner, and the arrival at each partition's clock pin.
set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]]
utl::info FLW 982 [format "Global route: register clock arrival %.1f to %.1f ps at the slow corner." \
  [lindex $arrivals 0] [lindex $arrivals end]]
foreach inst [get_cells * -filter "is_hierarchical == false"] {
  if { [string match gadolinite_* [get_property $inst ref_name]] } {
    set pin [get_pins [get_full_name $inst]/clk]
    utl::info FLW 983 [format "Global route: clock at %s %.1f ps, slew %.1f ps." [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}

if { $setup_slack < -$::env(ROUTE_SETUP_FLOOR) } {
  write_db $::env(RESULTS_DIR)/5_1_grt-slow.odb
  utl::error FLW 981 [format "Setup misses by %.1f ps after global routing, over the %s ps allowed." \
    [expr { -$setup_slack }] $::env(ROUTE_SETUP_FLOOR)]
}
