# BUS CELLS
source $::env(PROJECT_DIR)/flow/gadolinite/bus_cells.tcl
bus_cells::stage detail_place

# SPARE GATES
source $::env(PROJECT_DIR)/flow/common/spare_gates.tcl
