# PLACEMENT
# The command stops the flow on an overlap. A count that it returns must be zero.
set violations [check_placement -verbose]
if { $violations ne "" && $violations != 0 } {
  utl::error FLW 970 "check_placement found $violations violations."
}

# SUPPLY CONNECTIVITY
# Buffers from repair and scan stitching join the supply nets here, so a pin that stays open is a real fault.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINT GAPS
# The scan chains are now stitched, so every SI pin is an endpoint of its own.
if { ![check_setup -verbose] } {
  utl::error FLW 971 "check_setup found unconstrained endpoints, unclocked registers or loops."
}
