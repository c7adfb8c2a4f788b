source $::env(PROJECT_DIR)/flow/common/plan.tcl

# SPARE GATES
# Each spare flop, now on its legal site, gets its cluster's gates in the free sites nearest to it. The mix
# follows the changes that the block has taken, counted in these cells (see the plan's Spare cells section):
# the kit has no MUX2, so AOI22 with an inverter stands in for one. Inputs are tied to the cluster's low
# net, outputs stay open, and dont_touch keeps repair and the optimizer away from them.
namespace eval spares {
  variable gates {
    NOR2x1_ASAP7_75t_R nor2 4
    NAND2x1_ASAP7_75t_R nand2 2
    INVx1_ASAP7_75t_R inv 2
    BUFx2_ASAP7_75t_R buf 1
    AOI21x1_ASAP7_75t_R aoi21 1
    AOI22x1_ASAP7_75t_R aoi22 1
    OAI21x1_ASAP7_75t_R oai21 1
    OAI22x1_ASAP7_75t_R oai22 1
    XOR2x1_ASAP7_75t_R xor2 1
    TIEHIx1_ASAP7_75t_R tie_high 1
  }
  variable rows_searched 8      ;# rows above and below the flop
  variable reach 15.0           ;# microns searched east and west of the flop
}

# ROW OCCUPANCY
# Spans taken in each row, in sites from the row's start. Rows that a macro splits share their lower edge, so
# the rows are listed by lower edge and each keeps its own spans. The hook is sourced inside a procedure, so
# the tables live in the namespace.
set block [ord::get_db_block]
set spares::rows_at {}
set spares::taken {}
foreach row [$block getRows] {
  dict lappend spares::rows_at [[$row getBBox] yMin] $row
  dict set spares::taken $row {}
}
set spares::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height $spares::row_height
set site_width $spares::site_width

proc spares::mark { box } {
  variable taken
  variable rows_at
  variable row_height
  variable site_width
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    if { ![dict exists $rows_at $y] } {
      continue
    }
    foreach row [dict get $rows_at $y] {
      set row_box [$row getBBox]
      if { [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax] } {
        continue
      }
      set first [expr { ([$box xMin] - [$row_box xMin]) / $site_width }]
      set last [expr { ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width }]
      dict lappend taken $row [list $first $last]
    }
  }
}

foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    spares::mark [$inst getBBox]
  }
}

# Free site nearest to x, for a cell of width sites, in the rows at height y: a list of the row and the
# site, or "" where none is within reach. A gap is never left one site wide, since the legalizer counts such
# gaps as faults.
proc spares::free_site { y x width reach } {
  variable taken
  variable rows_at
  variable site_width
  set best ""
  set best_distance 0
  if { ![dict exists $rows_at $y] } {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set origin [[$row getBBox] xMin]
    set column [expr { ($x - $origin) / $site_width }]
    set sites [$row getSiteCount]
    set gaps {}
    set start 0
    foreach span [lsort -integer -index 0 [dict get $taken $row]] {
      lassign $span first last
      if { $first > $start } {
        lappend gaps [list $start $first]
      }
      set start [expr { max($start, $last) }]
    }
    if { $start < $sites } {
      lappend gaps [list $start $sites]
    }
    foreach gap $gaps {
      lassign $gap low high
      foreach place [list $low [expr { $high - $width }] [expr { max($low, min($high - $width, $column)) }]] {
        if { $place < $low || $place + $width > $high || abs($place - $column) > $reach } {
          continue
        }
        if { $place - $low == 1 || $high - $place - $width == 1 } {
          continue
        }
        set distance [expr { abs($place - $column) }]
        if { $best eq "" || $distance < $best_distance } {
          set best [list $row $place]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# CLUSTERS
set count 0
set clusters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(\d+)_flop$} $name -> index] } {
    continue
  }
  set low [$block findNet spare_${index}_low]
  if { $low eq "NULL" } {
    utl::error FLW 1023 "Spare flop $name has no tie net spare_${index}_low."
  }
  set flop_box [$inst getBBox]
  set flop_row [$flop_box yMin]
  set flop_x [$flop_box xMin]
  $low setDoNotTouch 0
  set reach [expr { int($spares::reach * [$block getDbUnitsPerMicron] / $site_width) }]

  foreach {master_name kind number} $spares::gates {
    set master [[ord::get_db] findMaster $master_name]
    set width [expr { [$master getWidth] / $site_width }]
    for { set copy 0 } { $copy < $number } { incr copy } {
      set best ""
      for { set offset -$spares::rows_searched } { $offset <= $spares::rows_searched } { incr offset } {
        set y [expr { $flop_row + $offset * $row_height }]
        set site [spares::free_site $y $flop_x $width $reach]
        if { $site eq "" } {
          continue
        }
        lassign $site row place
        set x [expr { [[$row getBBox] xMin] + $place * $site_width }]
        set distance [expr { abs($x - $flop_x) + abs($y - $flop_row) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $row $x $y]
        }
      }
      if { $best eq "" } {
        utl::error FLW 1024 "No free site for $kind of spare cluster $index within reach of its flop."
      }
      lassign $best distance row x y
      set gate [odb::dbInst_create $block $master spare_${index}_${kind}_$copy]
      $gate setOrient [$row getOrient]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      spares::mark [$gate getBBox]
      foreach iterm [$gate getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      $gate setDoNotTouch 1
      incr count
    }
  }
  $low setDoNotTouch 1
  incr clusters
}
if { $clusters == 0 } {
  utl::error FLW 1025 "No spare flop found, so no spare gates were placed."
}
utl::info FLW 1026 "Spare gates: $count in $clusters clusters."

source $::env(PROJECT_DIR)/flow/common/place_check.tcl
