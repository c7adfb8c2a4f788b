# One corner a session, because a view written with several corners loaded takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed on its extracted wires and its built tree, so that the view's clock pin
# carries the tree's insertion delay. A placed one has ideal clocks.
if { $::env(VIEW_STAGE) eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The model adds source latency to every arc, and the top gives its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
