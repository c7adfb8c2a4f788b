foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MODEL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MODEL_TOP)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if { $::env(MODEL_SPEF) ne "" } {
  read_spef $::env(MODEL_SPEF)
  report_parasitic_annotation > [file dirname $::env(MODEL_OUT)]/annotation.rpt
}
report_checks -path_delay min_max -format end -digits 1

set out [open $::env(MODEL_OUT).part w]

# REFERENCE
# The port budgets count from the clock arrival at the reference register, which the model context
# gives as an offset.
if { $::env(MODEL_REFERENCE) ne "" } {
  set reference [get_pins $::env(MODEL_REFERENCE)]
  puts $out [join [list reference [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]] "\t"]
}

# PORTS
# The worst setup and hold path from each input and to each output.
proc worst {port delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return [list inf - -]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach port [get_ports *] {
  if { [get_full_name $port] eq "clk" } {
    continue
  }
  puts $out [join [list port [get_full_name $port] [get_property $port direction] {*}[worst $port max] \
    {*}[worst $port min]] "\t"]
}
# CLOCK INSERTION
# On its own delays, as the clock report reads the tree: in the model's context the clock pin's arrival
# and slew, on the routed top the earliest early and the latest late arrival at the registers and macros.
unset_timing_derate
set clock_pin [get_pins -quiet $::env(MODEL_CLOCK_PIN)]
if { [llength $clock_pin] } {
  puts $out [join [list clock_pin [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin slew_min_rise] [get_property $clock_pin slew_max_rise]] "\t"]
} else {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { ![string match ICG* [get_property [$pin instance] ref_name]] } {
      lappend sinks $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        lappend sinks $pin
      }
    }
  }
  set early [lmap pin $sinks { get_property $pin arrival_min_rise }]
  set late [lmap pin $sinks { get_property $pin arrival_max_rise }]
  puts $out [join [list sinks [llength $sinks] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] "\t"]
}
close $out
file rename -force $::env(MODEL_OUT).part $::env(MODEL_OUT)
