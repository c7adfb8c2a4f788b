# The sign-off extracts the layout from its DEF with these rules and cut resistances, and the hand-off
# parasitics must be the ones that timing was signed off with.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_LAYOUT)/6_final.def

# The technology file gives the cuts no resistance, so they take the values of the platform's wire estimates,
# which are in kilohms.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
