package require json

set flat_file [open $::env(FLAT_INPUTS)]
set flat_inputs [json::json2dict [read $flat_file]]
close $flat_file
set flat_top [dict get $flat_inputs top]
set flat_corner $::env(FLAT_CORNER)
set flat_mode $::env(FLAT_MODE)

# LIBRARIES AND NETLISTS
# The partitions are read as netlists, not as their timing views, so the paths inside them are timed too.
foreach lib [dict get $flat_inputs libs $flat_corner] {
  read_liberty $lib
}
foreach level [dict get $flat_inputs levels] {
  read_verilog [dict get $level netlist]
}
link_design $flat_top

# PARASITICS
# The levels' SPEF files are joined beforehand into one, so that a net crossing a partition pin is one
# network. Read apart with -path, the timer drops the part on the far side of the pin.
read_spef [dict get $flat_inputs spef $flat_corner]

# CONSTRAINTS
set ::clock_tree_built [dict get $flat_inputs tree]
read_sdc $::env(FLAT_PROJECT)/constraints/${flat_top}_${flat_mode}.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# The output loads are set after the parasitics were read, and the timer only applies them to those nets
# once the SPEF is read again.
read_spef [dict get $flat_inputs spef $flat_corner]

proc summary_line {key value} {
  global flat_summary
  puts $flat_summary "$key\t$value"
}
