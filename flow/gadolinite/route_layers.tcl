source $::env(PROJECT_DIR)/flow/common/route_layers.tcl

# BUS LAYERS
# The plan's buses are held to their layers from the floorplan on, so that the repair buffers on them take
# the same layers. The database keeps the setting for the later stages.
source $::env(PROJECT_DIR)/flow/gadolinite/bus_routes.tcl
set ::bus_routes [bus_routes::nets]
source $::env(LAYOUT_TOOL_BUS_HOOK)
