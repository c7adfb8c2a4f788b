source $::env(PROJECT_DIR)/flow/gadolinite/bus_routes.tcl

# BUS CELLS
# A repeater on a bus belongs beside the station register, partition pin or port that its hop starts or ends
# at, unless it is a haul repeater well along the hop. One between the two is moved to its end of the hop,
# so that no short bus net is left long enough to be routed off the bus's layers.
namespace eval bus_cells {
  variable ends [dict create]
  variable outlines {}
}

proc bus_cells::partitions {} {
  variable outlines
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc bus_cells::microns {value} {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc bus_cells::centre {box} {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Register data and output pins, partition pins and ports end a hop. Logic does not, and a repeater
# behind logic is placed by the register or pin on its other side.
proc bus_cells::is_end {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  if { ![bus_routes::is_register $master] } {
    return 0
  }
  return [expr { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D" }]
}

# Ends of the hops that a repeater lies on, followed through other repeaters, each as {name x y}.
proc bus_cells::hop_ends {inst {direction both}} {
  variable ends
  set key "[$inst getName] $direction"
  if { [dict exists $ends $key] } {
    return [dict get $ends $key]
  }
  dict set ends $key {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [$iterm isInputSignal] && $direction ne "down" } {
      set way up
    } elseif { [$iterm isOutputSignal] && $direction ne "up" } {
      set way down
    } else {
      continue
    }
    foreach other [$net getITerms] {
      if { $other eq $iterm } continue
      if { $way eq "up" && ![$other isOutputSignal] } continue
      if { $way eq "down" && ![$other isInputSignal] } continue
      set other_inst [$other getInst]
      if { [bus_routes::is_repeater [$other_inst getMaster]] } {
        lappend found {*}[hop_ends $other_inst $way]
      } elseif { [is_end $other] } {
        lappend found [list "[$other_inst getName]/[[$other getMTerm] getName]" {*}[target {*}[centre [$other getBBox]]]]
      }
    }
    foreach bterm [$net getBTerms] {
      set port_way [expr { [$bterm getIoType] eq "INPUT" ? "up" : "down" }]
      if { $port_way eq $way } {
        lappend found [list [$bterm getName] {*}[target {*}[centre [$bterm getBBox]]]]
      }
    }
  }
  dict set ends $key $found
  return $found
}

# The wires of each bus as the check of the bus plan reads them: from every station's data pin, every
# partition input and every output port of the bus back through repeaters to the first other driver.
# Branches that only feed scan inputs or logic are not part of the bus. Gives {bus layers nets repeaters}.
proc bus_cells::upstream {net nets_name cells_name} {
  upvar 1 $nets_name nets $cells_name cells
  if { [dict exists $nets [$net getName]] } {
    return
  }
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    if { ![bus_routes::is_repeater [$inst getMaster]] } continue
    dict set cells [$inst getName] $inst
    foreach input [bus_routes::signal_iterms $inst INPUT] {
      upstream [$input getNet] nets cells
    }
  }
}

proc bus_cells::wires {} {
  set block [ord::get_db_block]
  set result {}
  foreach entry $bus_routes::table {
    lassign $entry bus layers rules
    set nets [dict create]
    set cells [dict create]
    foreach rule $rules {
      lassign $rule kind pattern pin_pattern
      set sinks {}
      switch $kind {
        port {
          foreach bterm [$block getBTerms] {
            if { [$bterm getIoType] eq "OUTPUT" && [regexp $pattern [bus_routes::plain [$bterm getName]]] } {
              lappend sinks [$bterm getNet]
            }
          }
        }
        pin {
          foreach inst [$block getInsts] {
            if { ![regexp $pattern [bus_routes::plain [$inst getName]]] } continue
            foreach iterm [$inst getITerms] {
              if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp $pin_pattern [[$iterm getMTerm] getName]] } {
                lappend sinks [$iterm getNet]
              }
            }
          }
        }
        station {
          foreach inst [$block getInsts] {
            if { ![regexp $pattern [bus_routes::plain [$inst getName]]] || ![bus_routes::is_register [$inst getMaster]] } continue
            set data [$inst findITerm D]
            if { $data ne "NULL" && [$data getNet] ne "NULL" } {
              lappend sinks [$data getNet]
            }
          }
        }
      }
      foreach net $sinks {
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
          upstream $net nets cells
        }
      }
    }
    lappend result [list $bus $layers [dict values $nets] [dict values $cells]]
  }
  return $result
}

# Every repeater of a bus with its nearest hop end, as {inst end x y distance}, distance in um from the
# cell's centre to the end's pin.
proc bus_cells::find {} {
  variable ends
  set ends [dict create]
  set cells [dict create]
  foreach route [wires] {
    foreach inst [lindex $route 3] {
      dict set cells [$inst getName] $inst
    }
  }
  set result {}
  dict for {name inst} $cells {
    lassign [centre [$inst getBBox]] x y
    set nearest {}
    foreach end [hop_ends $inst] {
      lassign $end end_name end_x end_y
      set distance [microns [expr { abs($x - $end_x) + abs($y - $end_y) }]]
      if { $nearest eq {} || $distance < [lindex $nearest 4] } {
        set nearest [list $inst $end_name $end_x $end_y $distance]
      }
    }
    if { $nearest ne {} } {
      lappend result $nearest
    }
  }
  return $result
}

# Target of a move: the end's pin, moved out of a partition by the 2 um halo that placement keeps around
# it, and inside the core.
proc bus_cells::target {x y} {
  variable outlines
  set block [ord::get_db_block]
  set halo [expr { 2 * [$block getDbUnitsPerMicron] }]
  foreach outline $outlines {
    lassign $outline left bottom right top
    if { $x <= $left || $x >= $right || $y <= $bottom || $y >= $top } {
      continue
    }
    set sides [list [list [expr { $x - $left }] [expr { $left - $halo }] $y] \
      [list [expr { $right - $x }] [expr { $right + $halo }] $y] \
      [list [expr { $y - $bottom }] $x [expr { $bottom - $halo }]] \
      [list [expr { $top - $y }] $x [expr { $top + $halo }]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] -> x y
  }
  set core [$block getCoreArea]
  set margin [$block getDbUnitsPerMicron]
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  return [list $x $y]
}

# MOVES
# Every repeater between its place and the haul goes beside its nearest hop end.
proc bus_cells::move {inst x y} {
  lassign [target $x $y] x y
  set box [$inst getBBox]
  $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
  $inst setPlacementStatus PLACED
}

proc bus_cells::place {} {
  set moved {}
  foreach cell [find] {
    lassign $cell inst end x y distance
    if { $distance <= $::env(BUS_CELL_BESIDE) || $distance >= $::env(BUS_CELL_HAUL) } continue
    move $inst $x $y
    lappend moved $inst
  }
  return $moved
}

# The cells that moved take free sites while every other cell outside the given windows is held where it
# stands. Legalized together with the rest, they pushed registers along the east strip by up to 60 um
# (run B2).
proc bus_cells::legalize {moved windows} {
  set moving [dict create]
  foreach inst $moved {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]] } continue
    lassign [centre [$inst getBBox]] x y
    set inside 0
    foreach window $windows {
      lassign $window left bottom right top
      if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A cell that found no free site near its end is moved again, and the cells around its end may then give
# way to it.
proc bus_cells::windows {moved} {
  set reach [expr { 2 * $::env(BUS_CELL_BESIDE) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set windows {}
  foreach inst $moved {
    lassign [centre [$inst getBBox]] x y
    lappend windows [list [expr { $x - $reach }] [expr { $y - $reach }] [expr { $x + $reach }] [expr { $y + $reach }]]
  }
  return $windows
}

# Cells off their place, as {cell end distance}.
proc bus_cells::off_place {} {
  set off {}
  foreach cell [find] {
    lassign $cell inst end x y distance
    if { $distance > $::env(BUS_CELL_BESIDE) && $distance < $::env(BUS_CELL_HAUL) } {
      lappend off [list [$inst getName] $end $distance]
    }
  }
  return $off
}

# Wire pieces of a net as {layer length box}, lengths in um.
proc bus_cells::pieces {net} {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } break
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
      set previous {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if { $previous ne {} && [lindex $previous 0] eq $layer } {
        lassign $previous -> x0 y0
        set length [microns [expr { abs($x - $x0) + abs($y - $y0) }]]
        lappend pieces [list $layer $length [list $x0 $y0 $x $y]]
      }
      set previous [list $layer $x $y]
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      if { $previous ne {} } {
        lset previous 0 [[$decoder getLayer] getName]
      }
    }
  }
  return $pieces
}

# A piece along a partition's edge, or along the die's edge by the ports, is pin access at any length.
proc bus_cells::in_pin_band {box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $box xa ya xb yb
  set x1 [expr { min($xa, $xb) }]
  set x2 [expr { max($xa, $xb) }]
  set y1 [expr { min($ya, $yb) }]
  set y2 [expr { max($ya, $yb) }]
  set die [$block getDieArea]
  set port_band [expr { $::env(BUS_PORT_BAND) * $units }]
  if { $x2 <= [$die xMin] + $port_band || $x1 >= [$die xMax] - $port_band
       || $y2 <= [$die yMin] + $port_band || $y1 >= [$die yMax] - $port_band } {
    return 1
  }
  set band [expr { $::env(BUS_PIN_BAND) * $units }]
  variable outlines
  foreach outline $outlines {
    lassign $outline left bottom right top
    set outer [expr { $x1 >= $left - $band && $x2 <= $right + $band && $y1 >= $bottom - $band && $y2 <= $top + $band }]
    set inner [expr { $x2 > $left + $band && $x1 < $right - $band && $y2 > $bottom + $band && $y1 < $top - $band }]
    if { $outer && !$inner } {
      return 1
    }
  }
  return 0
}

proc bus_cells::layer_set {range} {
  set tech [ord::get_db_tech]
  lassign [split $range -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= $low_level && $level <= $high_level } {
      lappend names [$layer getName]
    }
  }
  return $names
}

# BUS STAGE
# Run after each stage that adds or moves cells. The bus nets are found again, so that nets made by the
# stage get their bus's layer range, the bus's cells are moved to their place and legalized, and the flow
# stops where a cell is still off its place. After global routing the moved nets are routed again
# incrementally, and after detailed routing their wires are taken off and routed again in detail. Once
# routed, the flow also stops where a piece of a bus runs off its layers.
proc bus_cells::stage {name} {
  partitions
  set ::bus_routes [bus_routes::nets]
  source $::env(LAYOUT_TOOL_BUS_HOOK)
  set routed [expr { $name in {global_route detail_route} }]

  if { $routed } {
    global_route -start_incremental
  }
  set moved [place]
  if { [llength $moved] > 0 && $name ne "resize" } {
    legalize $moved {}
    set again [place]
    if { [llength $again] > 0 } {
      legalize $again [windows $again]
      set moved [concat $moved $again]
    }
  }
  if { $name eq "detail_route" } {
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  if { $routed } {
    global_route -end_incremental
  }
  if { $name eq "detail_route" && [llength $moved] > 0 } {
    detailed_route {*}$::all_args
  }
  utl::info FLW 992 "Bus cells after $name: moved [llength [lsort -unique $moved]] to their register or pin."

  # Global placement leaves registers over the partitions until they are legalized, so the places are
  # judged from detailed placement on.
  if { $name ne "resize" } {
    check_places $name
  }
  if { $name eq "detail_route" } {
    reroute_off_layers
    check_wires $name
  }
}

# A bus net that the detailed router took off its layers is routed again once, with its wires taken off.
proc bus_cells::reroute_off_layers {} {
  set nets {}
  foreach route [wires] {
    lassign $route bus layers bus_nets
    set allowed [layer_set $layers]
    foreach net $bus_nets {
      foreach piece [pieces $net] {
        lassign $piece layer length box
        if { $length > $::env(BUS_WIRE_ALLOWANCE) && $layer ni $allowed && ![in_pin_band $box] } {
          lappend nets $net
          break
        }
      }
    }
  }
  utl::info FLW 997 "Bus wires after detail_route: [llength $nets] nets off their layers routed again."
  if { [llength $nets] == 0 } {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

proc bus_cells::check_places {name} {
  partitions
  set off [off_place]
  utl::info FLW 993 "Bus cells after $name: [llength $off] off their place."
  if { [llength $off] > 0 } {
    set worst [lindex [lsort -real -decreasing -index 2 $off] 0]
    write_db $::env(RESULTS_DIR)/bus_cells_$name-failed.odb
    utl::error FLW 994 [format "After %s, %d bus cells stand off their place, such as %s %.1f um from %s." \
      $name [llength $off] [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
  }
}

# Pieces of bus wire longer than BUS_WIRE_ALLOWANCE off their bus's layers, outside the pin bands.
proc bus_cells::check_wires {name} {
  partitions
  set off {}
  set checked 0
  foreach route [wires] {
    lassign $route bus layers nets
    set allowed [layer_set $layers]
    foreach net $nets {
      incr checked
      foreach piece [pieces $net] {
        lassign $piece layer length box
        if { $length > $::env(BUS_WIRE_ALLOWANCE) && $layer ni $allowed && ![in_pin_band $box] } {
          lappend off [list $bus [$net getName] $layer $length]
        }
      }
    }
  }
  utl::info FLW 995 "Bus wires after $name: $checked nets, [llength $off] pieces off their layers."
  if { [llength $off] > 0 } {
    set worst [lindex [lsort -real -decreasing -index 3 $off] 0]
    utl::error FLW 996 [format "After %s, %d pieces of bus wire run off their layers, such as %.1f um of %s on %s (%s)." \
      $name [llength $off] [lindex $worst 3] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
  }
}
