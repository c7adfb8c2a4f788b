# BUS CELLS
# The stage's repairs end on estimates from the global routes, which the moves change.
source $::env(PROJECT_DIR)/flow/gadolinite/bus_cells.tcl
bus_cells::stage global_route
estimate_parasitics -global_routing

# SETUP GATE
source $::env(PROJECT_DIR)/flow/common/route_gate.tcl
