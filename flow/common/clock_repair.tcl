source $::env(PROJECT_DIR)/flow/common/clock_balance.tcl

# INPUT BUFFERS
# Placement repair leaves a few inputs wired straight into logic gates. Each switching input gets a buffer of
# its own, which the repairs from here on keep.
set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    insert_buffer -buffer_cell [get_name $port_buffer] -net [get_nets [$net getName]] \
      -buffer_name input_buffer_$buffered -net_name input_buffered_$buffered
    incr buffered
  }
}
utl::info FLW 986 "Buffered $buffered inputs that met logic."
global_connect
detailed_placement

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BRANCH HOLD
# Where a register's D input is shared by several ports, as in the chain shifters, hold padding at D would
# delay the slow port with the fast one. The D nets of those registers are held, so that padding goes on
# each port's own branch.
if { [info exists ::env(HOLD_BRANCH_PORTS)] } {
  set held 0
  foreach pin [get_fanout -from [get_ports $::env(HOLD_BRANCH_PORTS)] -endpoints_only -flat] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] == 1 && ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
      set_dont_touch $net
      incr held
    }
  }
  utl::info FLW 987 "Held $held register inputs behind shared port logic."
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
