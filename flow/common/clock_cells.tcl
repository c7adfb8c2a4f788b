# POINT GROUPS
# Splits {item x y} points by recursive bisection across the wider side into groups of at most limit points
# and at most span microns wide and high, of nearly equal size.
proc clock_groups { points limit { span 0 } } {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set wide [expr { $span > 0 && max($width, $height) > $span * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { $count <= 1 || ($count <= $limit && !$wide) } {
    return [list $points]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $points]
  set groups [expr { max(2, ($count + $limit - 1) / $limit) }]
  set first [expr { round(double($count) * (($groups + 1) / 2) / $groups) }]
  return [concat [clock_groups [lrange $sorted 0 [expr { $first - 1 }]] $limit $span] \
    [clock_groups [lrange $sorted $first end] $limit $span]]
}

proc clock_centre { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 1] }]
    set y [expr { $y + [lindex $point 2] }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc clock_pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $iterm $x $y]
}

# PLACES CLEAR OF BLOCKS
# A point inside a macro or a partition, or its halo, moves to the nearest edge outside it, so that the
# legaliser moves the cell only a little.
proc clock_clear_spot { x y } {
  set block [ord::get_db_block]
  set halo [expr { 3 * [$block getDbUnitsPerMicron] }]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } continue
    set box [$inst getBBox]
    set left [expr { [$box xMin] - $halo }]
    set right [expr { [$box xMax] + $halo }]
    set bottom [expr { [$box yMin] - $halo }]
    set top [expr { [$box yMax] + $halo }]
    if { $x <= $left || $x >= $right || $y <= $bottom || $y >= $top } continue
    set moves {}
    if { $left > [$core xMin] } { lappend moves [list [expr { $x - $left }] $left $y] }
    if { $right < [$core xMax] } { lappend moves [list [expr { $right - $x }] $right $y] }
    if { $bottom > [$core yMin] } { lappend moves [list [expr { $y - $bottom }] $x $bottom] }
    if { $top < [$core yMax] } { lappend moves [list [expr { $top - $y }] $x $top] }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set x [expr { max([$core xMin], min([$core xMax], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax], $y)) }]
  return [list $x $y]
}

# CLOCK CELLS
# A new cell of the tree, centred on the point given and driving a new net named after it. Its input is left
# open for the caller.
proc clock_cell { master_name name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 1001 "No cell $master_name for the clock tree."
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lassign [clock_clear_spot $x $y] x y
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output { inst } {
  return [[$inst findITerm Y] getNet]
}

proc clock_connect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# LEAVES
# Sinks are grouped by place into clusters of at most the leaf size, each under a leaf buffer at its centre.
# An SRAM's clock pin takes a leaf of its own beside the pin. Returns the leaf buffers' input pins as points.
proc clock_leaves { sinks prefix } {
  global clock_leaf_count
  set flops {}
  set leaves {}
  foreach sink $sinks {
    if { [string match fakeram* [[[$sink getInst] getMaster] getName]] } {
      lassign [clock_pin_point $sink] iterm x y
      set leaf [clock_cell $::env(CLOCK_LEAF_CELL) ${prefix}_leaf_$clock_leaf_count $x $y]
      incr clock_leaf_count
      clock_connect $sink [clock_output $leaf]
      lappend leaves $leaf
    } else {
      lappend flops [clock_pin_point $sink]
    }
  }
  if { [llength $flops] > 0 } {
    foreach group [clock_groups $flops $::env(CLOCK_LEAF_SIZE) $::env(CLOCK_LEAF_SPAN)] {
      lassign [clock_centre $group] x y
      set leaf [clock_cell $::env(CLOCK_LEAF_CELL) ${prefix}_leaf_$clock_leaf_count $x $y]
      incr clock_leaf_count
      foreach point $group {
        clock_connect [lindex $point 0] [clock_output $leaf]
      }
      lappend leaves $leaf
    }
  }
  return [lmap leaf $leaves { clock_pin_point [$leaf findITerm A] }]
}

# DRIVER LEVEL
# Groups load pins by place into groups of at most fanout pins, each under a new buffer at its centre.
# Returns the new buffers' input pins as points.
proc clock_level { loads fanout master_name prefix { span 0 } } {
  global clock_level_count
  set inputs {}
  foreach group [clock_groups $loads $fanout $span] {
    lassign [clock_centre $group] x y
    set driver [clock_cell $master_name ${prefix}_$clock_level_count $x $y]
    incr clock_level_count
    foreach point $group {
      clock_connect [lindex $point 0] [clock_output $driver]
    }
    lappend inputs [clock_pin_point [$driver findITerm A]]
  }
  return $inputs
}

# BRANCH UNDER A NET
# Builds the designed branch for every sink on a clock net: each clock gate gets a buffer of its own beside
# it and drives leaf buffers, while the registers without a gate get two levels of buffers above their
# leaves, so that every register sees the same number of stages. Returns the input pins of the gate buffers
# and of the ungated branch's upper buffers, which the caller drives.
proc clock_branch { net prefix } {
  global clock_gate_count
  set ungated {}
  set gates {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set master [[$iterm getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      lappend gates [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] in {CLK clk} } {
      lappend ungated $iterm
    } else {
      utl::error FLW 1002 "Clock net [$net getName] reaches [[$iterm getInst] getName], which is no register."
    }
  }

  set upper {}
  set macro_gates {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isOutputSignal] } continue
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        utl::error FLW 1003 "Clock gate [$gate getName] drives another gate, which the tree does not plan for."
      }
      lappend gated $iterm
    }

    # With CLOCK_MACRO_LEAF set, a gate in front of one SRAM's clock pin stands in for that pin's leaf buffer:
    # it sits beside the pin, drives it alone and hangs on the ungated branch's lowest buffers with the leaves.
    # The SRAM keeps the registers' number of stages, and its far pin no longer pulls a region root towards it.
    if { $::env(CLOCK_MACRO_LEAF) && [llength $gated] == 1 \
      && [string match fakeram* [[[[lindex $gated 0] getInst] getMaster] getName]] } {
      lassign [clock_pin_point [lindex $gated 0]] - x y
      lassign [clock_clear_spot $x $y] x y
      $gate swapMaster [[ord::get_db] findMaster [lindex $::env(CLOCK_GATE_CELLS) 0]]
      set master [$gate getMaster]
      $gate setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
      $gate setPlacementStatus PLACED
      set clock_pin [$gate findITerm CLK]
      if { [$clock_pin getNet] ne "NULL" } {
        $clock_pin disconnect
      }
      incr clock_gate_count
      lappend macro_gates [clock_pin_point $clock_pin]
      continue
    }

    # A gate's registers spread over most of the partition, so the gate is copied, one copy for each group of
    # nearby leaves, with the same enables. Each copy sits at the centre of its leaves and has a buffer of its
    # own in front of its clock pin.
    set leaves [clock_leaves $gated ${prefix}_gated]
    set copy 0
    foreach group [clock_groups $leaves $::env(CLOCK_GATE_LEAVES) $::env(CLOCK_GATE_SPAN)] {
      if { $copy == 0 } {
        set instance $gate
      } else {
        set instance [odb::dbInst_create [ord::get_db_block] [$gate getMaster] "[$gate getName]_copy_$copy"]
        foreach pin {ENA SE} {
          [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [ord::get_db_block] "[$gate getName]_copy_${copy}_net"]
        $net setSigType CLOCK
        [$instance findITerm GCLK] connect $net
      }
      incr copy
      foreach point $group {
        clock_connect [lindex $point 0] [[$instance findITerm GCLK] getNet]
      }
      clock_size_gate $instance $group

      lassign [clock_centre $group] x y
      lassign [clock_clear_spot $x $y] x y
      set master [$instance getMaster]
      $instance setLocation [expr { round($x - [$master getWidth] / 2.0) }] \
        [expr { round($y - [$master getHeight] / 2.0) }]
      $instance setPlacementStatus PLACED

      # Without a gate buffer the gate's clock pin is itself a load of the level above.
      incr clock_gate_count
      set clock_pin [$instance findITerm CLK]
      if { [$clock_pin getNet] ne "NULL" } {
        $clock_pin disconnect
      }
      if { $::env(CLOCK_GATE_BUFFER) eq "none" } {
        lappend upper [clock_pin_point $clock_pin]
        continue
      }
      set buffer [clock_cell $::env(CLOCK_GATE_BUFFER) ${prefix}_gate_buffer_$clock_gate_count $x $y]
      $clock_pin connect [clock_output $buffer]
      lappend upper [clock_pin_point [$buffer findITerm A]]
    }
  }

  if { [llength $ungated] > 0 || [llength $macro_gates] > 0 } {
    set loads [concat [clock_leaves $ungated ${prefix}_free] $macro_gates]
    for { set level 0 } { $level < $::env(CLOCK_FREE_LEVELS) } { incr level } {
      set loads [clock_level $loads $::env(CLOCK_BRANCH_FANOUT) $::env(CLOCK_BRANCH_CELL) ${prefix}_free_branch${level} \
        $::env(CLOCK_BRANCH_SPAN)]
    }
    set upper [concat $upper $loads]
  }
  return $upper
}

# GATE SIZE
# A clock gate drives its leaf buffers directly, so its size follows their input capacitance and the wire
# that joins them, estimated from their half perimeter at 0.2 fF/um.
proc clock_size_gate { gate leaves } {
  set block [ord::get_db_block]
  set xs [lmap point $leaves { lindex $point 1 }]
  set ys [lmap point $leaves { lindex $point 2 }]
  set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron] }]
  set load [expr { [llength $leaves] * $::env(CLOCK_LEAF_INPUT) + 0.2 * $span }]
  set size ""
  foreach {most cell} $::env(CLOCK_GATE_SIZES) {
    if { $load <= $most } {
      set size $cell
      break
    }
  }
  set master [[ord::get_db] findMaster $size]
  if { $master eq "NULL" } {
    utl::error FLW 1004 "No clock gate cell for [format %.1f $load] fF at [$gate getName]."
  }
  $gate swapMaster $master
}

# BALANCE BY SIZE
# Each cell of one level of the tree takes the size, from the candidates, that brings the latest clock
# arrival at its loads closest to the level's target at both corners, without a load pin's slew over the
# limit. The targets are a high percentile of the level's arrivals with every cell at its strongest size. With the slow and the fast corner
# loaded, the timer's latest arrival is the slow corner's and its earliest the fast corner's. Early cells
# are made weaker and late ones stronger, so the next level starts level. The candidates run from small to
# large, and a larger one is taken only where it comes closer by more than the tolerance, which keeps the
# clock power down.
proc clock_load_arrival { inst } {
  set slow -1e9
  set fast -1e9
  set slew 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { [$iterm isOutputSignal] } continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slow [expr { max($slow, [get_property $pin arrival_max_rise]) }]
    set fast [expr { max($fast, [get_property $pin arrival_min_rise]) }]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [list $slow $slew $fast]
}

proc clock_percentile { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int(0.9 * ([llength $sorted] - 1)) }]]
}

proc clock_candidates { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return $::env(CLOCK_GATE_CELLS)
  }
  if { [string match *_gate_buffer_* [$inst getName]] } {
    return $::env(CLOCK_GATE_BUFFER_CELLS)
  }
  return $::env(CLOCK_BUFFER_CELLS)
}

proc clock_balance { cells slew_limit } {
  foreach inst $cells {
    $inst swapMaster [[ord::get_db] findMaster [lindex [clock_candidates $inst] end]]
  }
  set arrivals [lmap inst $cells { clock_load_arrival $inst }]
  set target [clock_percentile [lmap arrival $arrivals { lindex $arrival 0 }]]
  set target_fast [clock_percentile [lmap arrival $arrivals { lindex $arrival 2 }]]
  foreach inst $cells {
    set candidates [clock_candidates $inst]
    set best ""
    set best_error 1e9
    foreach name $candidates {
      $inst swapMaster [[ord::get_db] findMaster $name]
      lassign [clock_load_arrival $inst] arrival slew fast
      set error [expr { abs($arrival - $target) + abs($fast - $target_fast) }]
      if { $slew <= $slew_limit && ($best eq "" || $error < $best_error - $::env(CLOCK_SIZE_TOLERANCE)) } {
        set best $name
        set best_error $error
      }
    }
    if { $best eq "" } {
      set best [lindex $candidates end]
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  set arrivals [lmap inst $cells { clock_load_arrival $inst }]
  set slow [lsort -real [lmap arrival $arrivals { lindex $arrival 0 }]]
  set fast [lsort -real [lmap arrival $arrivals { lindex $arrival 2 }]]
  return [list $target [lindex $slow 0] [lindex $slow end] $target_fast [lindex $fast 0] [lindex $fast end]]
}

# PADDING OF EARLY BRANCHES
# A cell whose loads see the clock more than the threshold ahead of the level's target, which sizing alone
# cannot close, gets a small buffer in front of its input. The latest branches are left as they are, so
# the insertion does not grow.
proc clock_pad { cells threshold } {
  global clock_pad_count
  set target [clock_percentile [lmap inst $cells { lindex [clock_load_arrival $inst] 0 }]]
  set padded 0
  foreach inst $cells {
    if { [lindex [clock_load_arrival $inst] 0] >= $target - $threshold } continue
    set input [$inst findITerm A]
    lassign [clock_pin_point $input] iterm x y
    set pad [clock_cell $::env(CLOCK_PAD_CELL) clock_pad_$clock_pad_count $x $y]
    incr clock_pad_count
    [$pad findITerm A] connect [$input getNet]
    clock_connect $input [clock_output $pad]
    incr padded
  }
  return $padded
}

# PARTITION INSERTION
# A partition's timing view carries its insertion from the clock pin as the shortest and longest clock tree
# paths, by the slew at the pin. The middle of the two, read for the slew that the trunk gives, is what the
# top is balanced against.
proc clock_view_latency { master files slew } {
  set file [lsearch -inline [split $files] "*/${master}_*.lib"]
  if { $file eq "" } {
    utl::error FLW 1008 "No timing view of $master among the libraries."
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set latencies {}
  foreach kind {min max} {
    set arc [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;[^\x7d]*cell_rise\((\w+)\) \x7b\s*values\("([^"]*)"}]
    if { ![regexp $arc $text -> template values] } {
      utl::error FLW 1009 "The timing view $file gives no ${kind}_clock_tree_path."
    }
    set table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]*)"}]
    if { ![regexp $table $text -> index] } {
      utl::error FLW 1009 "The timing view $file has no index for $template."
    }
    set slews [split $index ,]
    set values [split $values ,]
    set last [expr { [llength $slews] - 2 }]
    set row 0
    while { $row < $last && [lindex $slews [expr { $row + 1 }]] < $slew } {
      incr row
    }
    set low [lindex $slews $row]
    set high [lindex $slews [expr { $row + 1 }]]
    set share [expr { ($slew - $low) / ($high - $low) }]
    lappend latencies [expr { [lindex $values $row] + $share * ([lindex $values [expr { $row + 1 }]] - [lindex $values $row]) }]
  }
  return [expr { ([lindex $latencies 0] + [lindex $latencies 1]) / 2.0 }]
}
