namespace eval pin_registers {}

# Cells on the paths from a register to this cell, within the given number of gates. Buffers from
# earlier repair do not count.
proc pin_registers::cone { inst depth } {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    return [list $inst]
  }
  if { $depth == 0 } {
    return {}
  }
  set cells {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if { [$source isOutputSignal] } {
        set step [expr { [regexp {^BUF} [[[$source getInst] getMaster] getName]] ? 0 : 1 }]
        lappend cells {*}[cone [$source getInst] [expr { $depth - $step }]]
      }
    }
  }
  if { [llength $cells] == 0 } {
    return {}
  }
  return [concat [list $inst] $cells]
}

# PORT REGISTERS
# Global placement can pull a register that drives an output port through gates toward its other loads,
# and the port path then misses its budget. For the ports named in PIN_REGISTER_PORTS, the register and
# the gates up to the port are moved beside the pin, and repair and legalization follow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr { [$block getDbUnitsPerMicron] }]
foreach port $::env(PIN_REGISTER_PORTS) {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - 2 * $inset) }]
  set y [expr { min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - 2 * $inset) }]
  set moved 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach inst [lsort -unique [pin_registers::cone [$iterm getInst] 4]] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  utl::info FLW 980 "Moved $moved cells beside the $port pin."
}
