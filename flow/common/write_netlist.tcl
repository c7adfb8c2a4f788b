read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

# Tap and filler cells have no function and no Liberty view.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
