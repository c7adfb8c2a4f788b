source $::env(PROJECT_DIR)/flow/common/plan.tcl

# SPARE CLUSTERS
# Each cluster of spare cells for metal-only changes starts here, after global placement, as one scan flop
# and the tie cell that holds its data input low. The flop is left free, because the scan stitch below and
# the tree builder must take it. The cluster's gates join it once the legalizer has placed it, in free sites
# around it (spare_gates.tcl).
namespace eval spares {
  variable flop SDFHx1_ASAP7_75t_L
  variable tie_low TIELOx1_ASAP7_75t_R
  variable keep_out 3.0         ;# microns from a macro or partition edge
}

proc spares::blocked { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Cluster centres on a square grid no coarser than the pitch. A point on a blocked box moves to the nearest
# free point within a pitch, on a 1 um lattice, so that strips and channels between macros get clusters too,
# unless a cluster already stands within half a pitch of it.
proc spares::grid { area pitch boxes } {
  lassign $area x0 y0 x1 y1
  set points {}
  set columns [expr { max(1, int(ceil(($x1 - $x0) / $pitch))) }]
  set rows [expr { max(1, int(ceil(($y1 - $y0) / $pitch))) }]
  set step_x [expr { ($x1 - $x0) / $columns }]
  set step_y [expr { ($y1 - $y0) / $rows }]
  set offsets {}
  set range [expr { int($pitch) }]
  for { set dx -$range } { $dx <= $range } { incr dx } {
    for { set dy -$range } { $dy <= $range } { incr dy } {
      if { abs($dx) + abs($dy) <= $range } {
        lappend offsets [list [expr { abs($dx) + abs($dy) }] $dx $dy]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + ($column + 0.5) * $step_x }]
      set y [expr { $y0 + ($row + 0.5) * $step_y }]
      foreach offset $offsets {
        lassign $offset span dx dy
        set free_x [expr { $x + $dx }]
        set free_y [expr { $y + $dy }]
        if { $free_x <= $x0 || $free_x >= $x1 || $free_y <= $y0 || $free_y >= $y1 || [blocked $free_x $free_y $boxes] } {
          continue
        }
        set taken 0
        foreach point $points {
          if { abs($free_x - [lindex $point 0]) + abs($free_y - [lindex $point 1]) < $pitch / 2.0 } {
            set taken 1
            break
          }
        }
        if { !$taken } {
          lappend points [list $free_x $free_y]
        }
        break
      }
    }
  }
  return $points
}

proc spares::add { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# BLOCKED AREAS
# Macros and partitions with a keep-out, since the legalizer would push a cluster off their halo anyway.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [plan::microns [$core xMin]] [plan::microns [$core yMin]] [plan::microns [$core xMax]] \
  [plan::microns [$core yMax]]]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend boxes [list [expr { [plan::microns [$box xMin]] - $spares::keep_out }] \
      [expr { [plan::microns [$box yMin]] - $spares::keep_out }] \
      [expr { [plan::microns [$box xMax]] + $spares::keep_out }] \
      [expr { [plan::microns [$box yMax]] + $spares::keep_out }]]
  }
}

# DENSE CLUSTERS
# Where the level names the registers that its changes have joined, the SPARE_DENSE_CLUSTERS free points of a
# grid at the dense pitch nearest to their median take clusters first. The normal grid then leaves out its
# points within half its pitch of one of them.
set points {}
if { [info exists ::env(SPARE_DENSE_REGISTERS)] && $::env(SPARE_DENSE_REGISTERS) ne "" } {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(SPARE_DENSE_REGISTERS) {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        lappend xs [plan::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        lappend ys [plan::microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        break
      }
    }
  }
  if { [llength $xs] < 5 } {
    utl::error FLW 1020 "SPARE_DENSE_REGISTERS matches [llength $xs] registers, too few to place spares by."
  }
  set middle_x [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
  set middle_y [lindex [lsort -real $ys] [expr { [llength $ys] / 2 }]]
  set candidates {}
  foreach point [spares::grid $core_box $::env(SPARE_DENSE_PITCH) $boxes] {
    lassign $point x y
    lappend candidates [list [expr { abs($x - $middle_x) + abs($y - $middle_y) }] $x $y]
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr { $::env(SPARE_DENSE_CLUSTERS) - 1 }]] {
    lappend points [lrange $candidate 1 2]
  }
  utl::info FLW 1021 "Spare clusters of the control logic: [llength $points] at $::env(SPARE_DENSE_PITCH) um around\
    [format {%.1f %.1f} $middle_x $middle_y] um, the median of [llength $xs] registers."
}
set dense_count [llength $points]
foreach point [spares::grid $core_box $::env(SPARE_PITCH) $boxes] {
  lassign $point x y
  set near 0
  foreach other [lrange $points 0 [expr { $dense_count - 1 }]] {
    if { abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $::env(SPARE_PITCH) / 2.0 } {
      set near 1
      break
    }
  }
  if { !$near } {
    lappend points $point
  }
}

# REACH
# Every register must have a cluster within the reach that the pitch was derived from. A grid point that a
# macro pushed aside can leave a register out of reach, so the farthest register gets a cluster at the free
# point nearest to it, until every register is within reach. Global placement can leave a register over a
# partition or a macro, and the legalizer will push it to the nearest edge, so it is measured from there.
proc spares::outside { x y boxes } {
  foreach pass {1 2 3} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { !($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1) } {
        continue
      }
      set edges [lsort -real -index 0 [list [list [expr { $x - $x0 }] x [expr { $x0 - 0.5 }]] \
        [list [expr { $x1 - $x }] x [expr { $x1 + 0.5 }]] [list [expr { $y - $y0 }] y [expr { $y0 - 0.5 }]] \
        [list [expr { $y1 - $y }] y [expr { $y1 + 0.5 }]]]]
      lassign [lindex $edges 0] span axis value
      set $axis $value
    }
  }
  return [list $x $y]
}

proc spares::farthest { block points boxes } {
  set farthest 0
  set farthest_inst ""
  foreach inst [$block getInsts] {
    if { ![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    lassign [spares::outside [plan::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [plan::microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] $boxes] x y
    set nearest ""
    foreach point $points {
      set span [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
      if { $nearest eq "" || $span < $nearest } {
        set nearest $span
      }
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set farthest_inst [list [$inst getName] $x $y]
    }
  }
  return [list $farthest {*}$farthest_inst]
}

set added 0
lassign [spares::farthest $block $points $boxes] farthest farthest_name x y
while { $farthest > $::env(SPARE_REACH) && $added < 20 } {
  set spot ""
  for { set range 0 } { $range <= int($::env(SPARE_REACH)) && $spot eq "" } { incr range } {
    for { set dx -$range } { $dx <= $range && $spot eq "" } { incr dx } {
      foreach dy [lsort -unique [list [expr { $range - abs($dx) }] [expr { abs($dx) - $range }]]] {
        set free_x [expr { $x + $dx }]
        set free_y [expr { $y + $dy }]
        if { $free_x > [lindex $core_box 0] && $free_x < [lindex $core_box 2] && $free_y > [lindex $core_box 1] \
            && $free_y < [lindex $core_box 3] && ![spares::blocked $free_x $free_y $boxes] } {
          set spot [list $free_x $free_y]
          break
        }
      }
    }
  }
  if { $spot eq "" } {
    break
  }
  lappend points $spot
  incr added
  utl::info FLW 1029 "Spare cluster added at [format {%.1f %.1f} {*}$spot] um for $farthest_name,\
    [format %.1f $farthest] um from the grid's nearest cluster."
  lassign [spares::farthest $block $points $boxes] farthest farthest_name x y
}
utl::info FLW 1027 "Farthest register from a spare cluster: [format %.1f $farthest] um ($farthest_name at\
  [format {%.1f %.1f} $x $y] um)."
if { $farthest > $::env(SPARE_REACH) } {
  utl::error FLW 1028 "A register lies [format %.1f $farthest] um from the nearest spare cluster, beyond the\
    reach of $::env(SPARE_REACH) um."
}

# FLOPS AND TIE CELLS
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach point $points {
  lassign $point x y
  set low [odb::dbNet_create $block spare_${index}_low]
  set tie [spares::add $spares::tie_low spare_${index}_tie_low $x $y]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set flop [spares::add $spares::flop spare_${index}_flop [expr { $x + 0.5 }] $y]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  $low setDoNotTouch 1
  incr index
}
utl::info FLW 1022 "Spare clusters: $index, each with a scan flop and a tie cell."

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
