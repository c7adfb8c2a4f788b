foreach lib $::env(EXTRACT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
# The kit has one set of extraction rules, so the same parasitics serve every corner.
source $::env(EXTRACT_SETRC)
if { $::env(EXTRACT_MODE) == "rcx" } {
  # The extractor takes via resistance from the technology, where the kit's LEF has none, so the
  # kit's values (kohm) are set on the cut layers as sign-off does.
  set file [open $::env(EXTRACT_SETRC)]
  foreach {match layer kohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kohms * 1000 }]
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} else {
  # The tree is routed on M5, so its nets are priced at M5 as in the flow.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(EXTRACT_SPEF)
}

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST)
