# MACRO CLOCK PINS
# Each SRAM joins the leaf net of the nearest flop.
set flop_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend flop_clocks [list [[$inst findITerm CLK] getNet] $x $y]
  }
}
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach flop $flop_clocks {
    lassign $flop net flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
