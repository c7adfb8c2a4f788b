foreach lib $::env(DOWNSIZE_LIBS) {
  read_liberty $lib
}
read_db $::env(DOWNSIZE_DB)

# The written constraints name the slow library for the ports' driving cell, so the cell is found by name
# in whichever corner is loaded.
set file [open $::env(DOWNSIZE_SDC)]
set constraints [regsub -all -line {^(set_driving_cell .*)-library \S+ } [read $file] {\1}]
close $file
set file [open $::env(DOWNSIZE_OUT).sdc w]
puts $file $constraints
close $file
read_sdc $::env(DOWNSIZE_OUT).sdc
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DOWNSIZE_OUT).spef
read_spef $::env(DOWNSIZE_OUT).spef

# WORST HOLD
set out [open $::env(DOWNSIZE_OUT) w]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
puts $out "worst_hold [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $out "negative [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

# CELLS NEAR A HOLD MISS
# Every cell with a pin whose hold slack is under the guard, so that the slow session leaves it and the
# cells it drives alone.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [get_property $pin slack_min] < $::env(DOWNSIZE_HOLD_GUARD) } {
      puts $out "near $name"
      break
    }
  }
}
close $out
