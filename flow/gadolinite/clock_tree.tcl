# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# DESIGNED TREE
# A trunk of placed buffers from the clock port to the partitions' clock pins and the top's region roots.
# Below the roots the top's registers get the same branch as a partition's (plan, section Clocking).
source $::env(PROJECT_DIR)/flow/common/clock_cells.tcl
set ::clock_leaf_count 0
set ::clock_level_count 0
set ::clock_gate_count 0

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# PARTITION PINS
set partition_pins {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
    lappend partition_pins $iterm
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# TOP REGISTERS
set upper [clock_branch $port_net clock]
set share [expr { ([llength $upper] + $::env(CLOCK_REGIONS) - 1) / $::env(CLOCK_REGIONS) }]
set roots {}
set region 0
foreach group [clock_groups $upper $share] {
  lassign [clock_centre $group] x y
  set root [clock_cell $::env(CLOCK_ROOT_CELL) clock_root_$region $x $y]
  foreach point $group {
    clock_connect [lindex $point 0] [clock_output $root]
  }
  lappend roots [clock_pin_point [$root findITerm A]]
  incr region
}

# TRUNK
# The port drives two buffers in the channel straight north of it, one for each side. Each of these drives,
# halfway between the two slices of its side, one buffer for the nodes of those slices and one for the nodes
# of the top's region roots on that side (and the gradient's on the east side). Every register of the die is
# then eight cells from the port, pads aside.
set slice_pins [lsort -real -index 1 [lmap iterm $partition_pins {
  if { [[[$iterm getInst] getMaster] getName] ne "gadolinite_slice" } continue
  clock_pin_point $iterm
}]]
set gradient_pin [lindex [lmap iterm $partition_pins {
  if { [[[$iterm getInst] getMaster] getName] ne "gadolinite_gradient" } continue
  clock_pin_point $iterm
}] 0]
set gradient [[lindex $gradient_pin 0] getInst]
set slice_bottom [[[[lindex $slice_pins 0 0] getInst] getBBox] yMin]
set channel_y [expr { ($slice_bottom + [[$gradient getBBox] yMax]) / 2 }]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set step [expr { 2 * [$block getDbUnitsPerMicron] }]

set port_buffer [clock_cell $::env(CLOCK_TRUNK_CELL) clock_trunk_port $port_x [expr { 2 * $step }]]
[$port_buffer findITerm A] connect $port_net

# NODES
# Each partition's pin gets a node buffer of its own just outside the pin, and the top's region roots are
# grouped under node buffers at their centres. The gradient's node hangs on the east side's top buffer, so
# that each side's slice buffer drives exactly two slice nodes: on the slice buffer it held slice 3 about
# 4 ps behind slice 2 (run S3).
set loads [dict create west_slices {} east_slices {} west_top {} east_top {}]
foreach point [concat $slice_pins [list $gradient_pin]] {
  lassign $point iterm x y
  set box [[$iterm getInst] getBBox]
  set y [expr { abs($y - [$box yMin]) < abs($y - [$box yMax]) ? $y - $step : $y + $step }]
  set node [clock_cell $::env(CLOCK_NODE_CELL) clock_node_[[$iterm getInst] getName] $x $y]
  $iterm connect [clock_output $node]
  if { $iterm eq [lindex $gradient_pin 0] } {
    set group east_top
  } else {
    set group [expr { $x < $port_x ? "west_slices" : "east_slices" }]
  }
  dict lappend loads $group [clock_pin_point [$node findITerm A]]
}
# The roots are split by side before they are paired, because a node that drives a root on each side stands
# near the port and reaches both over long wires: one that drove two roots 142 um apart set the top's latest
# region, and the level's target followed it (run R20).
foreach side {west east} {
  set side_roots [lmap root $roots { expr { ([lindex $root 1] < $port_x) == ($side eq "west") ? $root : [continue] } }]
  if { [llength $side_roots] == 0 } continue
  foreach node [clock_level $side_roots $::env(CLOCK_NODE_FANOUT) $::env(CLOCK_TOP_NODE_CELL) clock_node] {
    dict lappend loads ${side}_top $node
  }
}

foreach side {west east} first {0 2} {
  set x [expr { ([lindex $slice_pins $first 1] + [lindex $slice_pins [expr { $first + 1 }] 1]) / 2 }]
  set centre [clock_cell $::env(CLOCK_TRUNK_CELL) clock_trunk_centre_$side $port_x $channel_y]
  clock_connect [$centre findITerm A] [clock_output $port_buffer]
  foreach group {slices top} {
    if { [llength [dict get $loads ${side}_$group]] == 0 } continue
    set buffer [clock_cell $::env(CLOCK_TRUNK_CELL) clock_trunk_${side}_$group $x $channel_y]
    clock_connect [$buffer findITerm A] [clock_output $centre]
    foreach point [dict get $loads ${side}_$group] {
      clock_connect [lindex $point 0] [clock_output $buffer]
    }
  }
}

utl::info FLW 1005 "Clock tree: trunk of 7, $region region roots, $::clock_gate_count clock gates,\
  $::clock_level_count branch buffers, $::clock_leaf_count leaf buffers."

global_connect

# TRUNK LAYERS
# The trunk's nets run on M5 to M7, away from the thin lower layers.
set ::clock_trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set ::clock_trunk_nets [lmap inst [$block getInsts] {
  if { ![string match clock_trunk_* [$inst getName]] } continue
  [clock_output $inst] getName
}]
source $::env(LAYOUT_TOOL_CLOCK_HOOK)

# TOOL SETTINGS
if { [info exists ::env(LAYOUT_TOOL_CTS_HOOK)] } {
  source $::env(LAYOUT_TOOL_CTS_HOOK)
}
