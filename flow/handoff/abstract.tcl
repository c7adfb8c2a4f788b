read_db $::env(HANDOFF_LAYOUT)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLIST
# Tap, filler and decap cells have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
