# BUS CELLS
# The buses take their layer ranges here, after global placement, and keep them in the database. Held from
# the floorplan on, they steered the placer, which left a delay-line input register 38 um from the nearest
# spare cluster once the error flags' nets were added (run B2). Detailed placement legalizes the cells that
# move here, and judges their places.
source $::env(PROJECT_DIR)/flow/gadolinite/bus_cells.tcl
bus_cells::stage resize
