# One corner a session, because a model written with several corners loaded takes the slow delays.
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)

# LIBRARIES
# The kit's cells at this corner, the macros' single views from the level's own list and, at the top, the
# partitions' models at this corner.
set libs $::env($::env(HANDOFF_KIT)_NLDM_LIB_FILES)
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [string match $::env(PLATFORM_DIR)/* $lib] } {
    lappend libs $lib
  }
}
if { [info exists ::env(HANDOFF_BLOCK_LIBS)] } {
  lappend libs {*}$::env(HANDOFF_BLOCK_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same wires and only the cells differ.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# MODEL
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model adds source latency to every arc, and the top gives its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
