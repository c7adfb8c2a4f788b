# One corner a session, because a model written with several corners loaded takes the slow delays.
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)

# LIBRARIES
# The kit's cells at this corner and the single views of every macro in the hierarchy.
foreach lib [concat $::env($::env(HANDOFF_KIT)_NLDM_LIB_FILES) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
# The top is read with its partitions' netlists, so that its arcs and its clock pin see inside them.
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $design
read_spef $::env(HANDOFF_MODEL_SPEF)
report_parasitic_annotation

# MODEL
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The model adds source latency to every arc, and the top gives its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)

# INPUT LOADS
# Each input's receiving pins and its wire inside the level, for the model's early capacitance and the clock
# pin's early and late capacitance.
set loads [open $::env(HANDOFF_LOADS) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if { ![regexp {Pin capacitance: ([\d.]+)} $text -> pins] || ![regexp {Wire capacitance: ([\d.]+)} $text -> wire] } {
    error "no load figures for input $name"
  }
  puts $loads "$name\t$pins\t$wire"
}
close $loads
