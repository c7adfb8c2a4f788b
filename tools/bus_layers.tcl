# The router's own per-net layer range. Pin access may leave the range.
foreach route $::bus_routes {
  lassign $route bus layers nets
  set_net_routing -layers $layers [lmap net $nets { $net getName }]
  utl::info FLW 991 "Bus $bus: [llength $nets] nets held to $layers."
}
