# MACRO CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its pin, fed from the input of the leaf buffer of the nearest
# flop on the same clock, so that it is clocked level with the flops. Hung on the leaf net itself, the pin
# stretched that net far enough to break the clock slew limit at its last flop. Only flops whose clock comes
# through buffers alone from the SRAM's own clock net qualify, or the SRAM could end up behind a clock gate.
proc clock_root { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set flop_clocks {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend flop_clocks [list $net [[clock_root $net] getName] $x $y]
  }
}

set index 0
foreach sram $::sram_clock_pins {
  lassign $sram pin original
  set root [[clock_root $original] getName]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach flop $flop_clocks {
    lassign $flop net flop_root flop_x flop_y
    if { $flop_root ne $root } {
      continue
    }
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 985 "No flop shares the clock of [[$pin getInst] getName]."
  }
  set feed $best
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set macro [[$pin getInst] getBBox]
  set step [expr { 2 * [$block getDbUnitsPerMicron] }]
  if { $x - [$macro xMin] < [$macro xMax] - $x } {
    set x [expr { [$macro xMin] - 2 * $step }]
  } else {
    set x [expr { [$macro xMax] + $step }]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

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
