# The helper picks the register nearest the mean clock arrival at every corner that is loaded.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# The constraints are sourced as the routed layout sees them, so that the helper picks its reference
# register from the built tree.
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)

set out [open $::env(HANDOFF_REFERENCES) w]
foreach name $::env(HANDOFF_VARIABLES) {
  set words {}
  foreach word [set ::$name] {
    if { [regexp {^_[0-9a-f]+_p_Pin$} $word] } {
      set word [get_full_name $word]
    }
    lappend words $word
  }
  puts $out [join [concat $name $words] "\t"]
}
close $out
