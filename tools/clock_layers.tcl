# The router's own per-net layer range for the clock trunk. Pin access may leave the range.
set_net_routing -layers $::clock_trunk_layers $::clock_trunk_nets
utl::info FLW 1007 "Clock trunk: [llength $::clock_trunk_nets] nets held to $::clock_trunk_layers."
