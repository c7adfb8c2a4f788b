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
