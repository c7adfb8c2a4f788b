# ROUTED REPAIR
source $::env(LAYOUT_TOOL_ROUTE_HOOK)

# BUS CELLS
source $::env(PROJECT_DIR)/flow/gadolinite/bus_cells.tcl
bus_cells::stage detail_route
