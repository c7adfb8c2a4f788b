# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# DESIGNED TREE
# The clock pin feeds a few region roots, each at the centre of its share of the upper loads: the clock gates'
# own buffers and the ungated registers' branch buffers. Every register is then four cells from the pin
# (plan, section Clocking).
source $::env(PROJECT_DIR)/flow/common/clock_cells.tcl
set ::clock_leaf_count 0
set ::clock_level_count 0
set ::clock_gate_count 0

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set upper [clock_branch $port_net clock]

# Each root stands on the line from the clock pin to its group's centre, at CLOCK_ROOT_REACH of the way: short
# of the centre, the pin's own wire, which the driver outside the partition charges, is shorter.
set share [expr { ([llength $upper] + $::env(CLOCK_REGIONS) - 1) / $::env(CLOCK_REGIONS) }]
set region 0
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
foreach group [clock_groups $upper $share] {
  lassign [clock_centre $group] x y
  if { $::env(CLOCK_ROOT_REACH) != 1 } {
    set x [expr { $pin_x + $::env(CLOCK_ROOT_REACH) * ($x - $pin_x) }]
    set y [expr { $pin_y + $::env(CLOCK_ROOT_REACH) * ($y - $pin_y) }]
  }
  set root [clock_cell $::env(CLOCK_ROOT_CELL) clock_root_$region $x $y]
  foreach point $group {
    clock_connect [lindex $point 0] [clock_output $root]
  }
  [$root findITerm A] connect $port_net
  incr region
}
utl::info FLW 1005 "Clock tree: $region region roots, $::clock_gate_count clock gates, $::clock_level_count branch\
  buffers, $::clock_leaf_count leaf buffers."

global_connect

# TOOL SETTINGS
if { [info exists ::env(LAYOUT_TOOL_CTS_HOOK)] } {
  source $::env(LAYOUT_TOOL_CTS_HOOK)
}
