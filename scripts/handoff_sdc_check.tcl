foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

puts "CONSTRAINTS BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "CONSTRAINTS END"

# CLOCKS AND THE WORST PATH
foreach clock [all_clocks] {
  puts "clock [get_name $clock] period [get_property $clock period]"
}
report_checks -path_delay max -group_path_count 1 -format end -digits 1
