# QUERIES
# Instance names in the database escape their brackets, and the queries take them without.
proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc find_instance { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [plain_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 970 "$pattern matches [llength $found] instances, not one."
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 971 "[plain_name $inst]/$pin is not connected."
  }
  return $net
}

# Registers keep their names through synthesis. Every flop has only QN, so its output net carries the
# register's complement.
proc register { name } {
  return [find_instance "[string map {[ \\[ ] \\]} $name]\$_*"]
}

proc complement { name } {
  return [pin_net [register $name] QN]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Highest routing layer of a net's wires, as its number, or 0 for a net without wires.
proc wire_top { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if { $layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] } {
      set top [expr { max($top, $number) }]
    }
  }
  return $top
}

# Shapes of a net's wires on the masks that a metal-only change holds: M7 and above, and the vias from V6 up.
proc held_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set found {}
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      if { [regexp {^M(\d+)$} [[$via getBottomLayer] getName] -> number] && $number >= 6 } {
        lappend found [list [$via getName] {*}[$shape getViaXY]]
      }
    } elseif { [regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> number] && $number >= 7 } {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $found]
}
