foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(BOUNDARY_TOP)

# The loads that the constraints set on the ports reach the timer only with parasitics read after them.
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)
report_checks -path_delay min_max -format end -digits 1

# A driver whose loads are partly outside the parasitics points at a net that the joined SPEF missed.
set out_dir [file dirname $::env(BOUNDARY_OUT)]
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# PIN GROUPS
# Pins are grouped by instance and bus. Each group's worst setup and hold path through any of its pins
# is taken from the paths themselves, because once the common clock path is credited a pin's own slack
# can differ from that of its worst path.
proc worst {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return [list inf - -]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(BOUNDARY_OUT).part w]
foreach instance $::env(BOUNDARY_INSTANCES) {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    regsub {\[\d+\]$} $port {} group
    if { $port ne "clk" } {
      dict lappend groups [list $group [get_property $pin direction]] $pin
    }
  }
  dict for {key pins} $groups {
    lassign $key group direction
    puts $out [join [list $instance $group $direction [llength $pins] {*}[worst $pins max] {*}[worst $pins min]] "\t"]
  }
}
close $out
file rename -force $::env(BOUNDARY_OUT).part $::env(BOUNDARY_OUT)
