namespace eval pins {}

# Ports whose names match any of the patterns, field by field in pattern order and bit by bit.
proc pins::ports { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $args {
    set matched [lsearch -all -inline -glob $names $pattern]
    foreach name [lsort -command pins::compare_bits $matched] {
      if { [lsearch -exact $found $name] < 0 } {
        lappend found $name
      }
    }
  }
  return $found
}

proc pins::compare_bits { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $bit_a eq "" } { set bit_a -1 }
  if { $bit_b eq "" } { set bit_b -1 }
  return [expr { $bit_a - $bit_b }]
}

proc pins::die { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [plan::microns [$die xMin]] [plan::microns [$die yMin]] \
    [plan::microns [$die xMax]] [plan::microns [$die yMax]]]
}

# Spreads the ports evenly along one side of the die, from one coordinate to another.
proc pins::spread { names side layer from to } {
  set count [llength $names]
  lassign [die] left bottom right top
  set step [expr { $count > 1 ? ($to - $from) / double($count - 1) : 0 }]
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $count > 1 ? $from + $index * $step : ($from + $to) / 2.0 }]
    switch -- $side {
      west { set location [list $left $along] }
      east { set location [list $right $along] }
      south { set location [list $along $bottom] }
      north { set location [list $along $top] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

# Places each west port and its east partner at the same height.
proc pins::mirror { west_names east_names layer from to } {
  if { [llength $west_names] != [llength $east_names] } {
    utl::error FLW 920 "Chain ports differ: [llength $west_names] west, [llength $east_names] east."
  }
  spread $west_names west $layer $from $to
  spread $east_names east $layer $from $to
}

# Every signal pin must have a place by now, or the stock pin placer would put it anywhere.
proc pins::require_all { } {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] > 0 } {
    utl::error FLW 921 "Pins without a place in the bus plan: [join $unplaced {, }]"
  }
}
