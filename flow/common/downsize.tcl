# This session loads the slow corner alone. The fast corner is timed in sessions of its own, before and after,
# because two corners in one session mix their clock latencies.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set work $::env(RESULTS_DIR)/downsize
file mkdir $work
set report [open $::env(REPORTS_DIR)/6_0_downsize.rpt w]
set margin $::env(DOWNSIZE_MARGIN)
set resize $::env(DOWNSIZE_SIZES)
set corner_script [file join [file dirname [info script]] downsize_corner.tcl]

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc annotate { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Runs the fast corner on a database in a session of its own and returns its worst hold slack, the negative
# endpoints and the cells near a hold miss.
proc fast_corner { database name } {
  set out $::env(RESULTS_DIR)/downsize/$name.fast
  set ::env(DOWNSIZE_LIBS) $::env(FAST_LIB_FILES)
  set ::env(DOWNSIZE_DB) $database
  set ::env(DOWNSIZE_SDC) $::env(RESULTS_DIR)/5_route.sdc
  set ::env(DOWNSIZE_OUT) $out
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::corner_script > $out.log 2>@1
  set result [dict create near {} negative {}]
  set file [open $out]
  foreach line [split [string trim [read $file]] "\n"] {
    switch [lindex $line 0] {
      worst_hold {
        dict set result worst [lindex $line 1]
        dict set result endpoint [lindex $line 2]
      }
      negative { dict set result negative [lindex $line 2] [lindex $line 1] }
      near { dict set result near [lindex $line 1] 1 }
    }
  }
  close $file
  return $result
}

proc output_slack { name } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr { min($worst, [get_property $pin slack_max]) }]
  }
  return $worst
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match *VIOLATED* $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# BEFORE
set fast_before [fast_corner $::env(RESULTS_DIR)/5_route.odb before]
annotate $work/before_slow.spef
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set setup_before [get_property $path slack]
set setup_before_endpoint [get_full_name [get_property $path endpoint]]
set critical {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
  dict set critical [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set electrical_before [electrical_violators]
puts $report [format "before: setup at SS %.1f ps (%s), hold at FF %.1f ps (%s), %d endpoints under %s ps at SS" \
  $setup_before $setup_before_endpoint [dict get $fast_before worst] [dict get $fast_before endpoint] \
  [dict size $critical] $margin]

# HELD CELLS
# Flops, clock gates and latches, every cell of the clock network, spare and dont_touch cells, tie cells, and
# the cells between a port, a macro pin or a partition pin and the nearest register stay as they are.
proc is_storage { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK} } {
      return 1
    }
  }
  return 0
}

proc walk { start forward } {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [is_storage $master] } {
        continue
      }
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      dict set found $inst 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if { $next ne "NULL" && [$next getSigType] eq "SIGNAL"
          && ($forward ? [$other isOutputSignal] : [$other isInputSignal]) } {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

set held [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  foreach inst [walk $net [expr { [$bterm getIoType] eq "INPUT" }]] {
    dict set held $inst port
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      foreach other [walk $net [$iterm isOutputSignal]] {
        dict set held $other port
      }
    }
  }
}

# The clock network is followed from each clock's source through every cell that is not a register.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" } {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set seen [dict create]
while { [llength $clock_nets] > 0 } {
  set clock_nets [lassign $clock_nets net]
  if { [dict exists $seen $net] } {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [$master isBlock] || ([is_storage $master] && ![string match ICG* [$master getName]]) } {
      continue
    }
    dict set held $inst clock
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        lappend clock_nets [$other getNet]
      }
    }
  }
}

# ALTERNATIVES
# A cell may take a smaller drive of its own function or a higher threshold, never a wider footprint or
# a master that the flow does not use. Flavours rank SLVT, LVT, RVT from the lowest threshold.
set ranks {SL 0 L 1 R 2}
proc drive_value { drive } {
  return [string map {p .} [string trimright $drive f]]
}

set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { ![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive flavour] } {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned && [get_lib_cells -quiet */$name] ne "" } {
      dict lappend families $base [list $name $drive $flavour [$master getWidth]]
    }
  }
}

proc alternatives { master } {
  global families ranks resize
  if { ![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive flavour] } {
    return {}
  }
  if { ![dict exists $families $base] } {
    return {}
  }
  set found {}
  foreach entry [dict get $families $base] {
    lassign $entry name other_drive other_flavour width
    if { $name eq [$master getName] || $width > [$master getWidth]
      || [dict get $ranks $other_flavour] < [dict get $ranks $flavour] } {
      continue
    }
    if { $other_drive ne $drive && (!$resize || [drive_value $other_drive] >= [drive_value $drive]) } {
      continue
    }
    lappend found [list $name [drive_value $other_drive] [expr { -[dict get $ranks $other_flavour] }] \
      [expr { $other_drive ne $drive }]]
  }
  # The smallest drive is tried first, and at each drive the highest threshold.
  return [lsort -real -index 1 [lsort -integer -index 2 $found]]
}

# CANDIDATES
set candidates {}
set counts [dict create held 0 hold 0 slack 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [is_storage $master] } {
    continue
  }
  set name [plain_name $inst]
  if { [dict exists $held $inst] || [$inst isDoNotTouch] || [string match spare_* $name]
    || [regexp {^TIE} [$master getName]] } {
    dict incr counts held
    continue
  }
  if { [llength [alternatives $master]] == 0 } {
    continue
  }
  set slack [output_slack $name]
  if { $slack <= $margin || $slack > 1e8 } {
    dict incr counts slack
    continue
  }
  set near [dict exists $fast_before near $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      foreach source [[$iterm getNet] getITerms] {
        if { [$source isOutputSignal] && [dict exists $fast_before near [plain_name [$source getInst]]] } {
          set near 1
        }
      }
    }
  }
  if { $near } {
    dict incr counts hold
    continue
  }
  lappend candidates [list $inst $name $slack]
}
puts $report "cells held: [dict get $counts held],\
  near a hold miss at FF: [dict get $counts hold], at or under the margin at SS: [dict get $counts slack],\
  candidates: [llength $candidates]"

# SWAPS
# A swap is kept only while every path through the cell keeps the margin, with a guard for the new wiring
# where the pins change, while every driver of its inputs keeps its slack or the margin, and while every
# cell that it drives keeps the margin.
set guard $::env(DOWNSIZE_ROUTE_GUARD)
set floors [dict create]
set changed [dict create]
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst name
  set cell [get_cells $name]
  set original [[$inst getMaster] getName]
  set neighbours {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    set input [expr { [get_property $pin direction] eq "input" }]
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
        -filter "direction == [expr { $input ? "output" : "input" }]"] {
      if { !$input } {
        set other [get_pins -quiet -of_objects [get_cells -of_objects $other] -filter "direction == output"]
      }
      foreach driver $other {
        set key [get_full_name $driver]
        if { ![dict exists $floors $key] } {
          dict set floors $key [expr { min([get_property $driver slack_max], $margin) }]
        }
        lappend neighbours $driver
      }
    }
  }
  foreach choice [alternatives [$inst getMaster]] {
    lassign $choice master drive rank resized
    replace_cell $cell [get_lib_cells */$master]
    set kept [expr { [output_slack $name] >= $margin + ($resized ? $guard : 0) }]
    foreach pin $neighbours {
      if { $kept && [get_property $pin slack_max] < [dict get $floors [get_full_name $pin]] } {
        set kept 0
      }
    }
    if { $kept } {
      dict set changed $name [list $inst $original $master $resized]
      break
    }
    replace_cell $cell [get_lib_cells */$original]
  }
}

proc revert { name } {
  global changed
  replace_cell [get_cells $name] [get_lib_cells */[lindex [dict get $changed $name] 1]]
  dict unset changed $name
}

# ELECTRICAL LIMITS
# A swap whose output or load breaks a slew, capacitance or fanout limit that held before goes back.
set reverted 0
for { set round 0 } { $round < 3 } { incr round } {
  set violators {}
  foreach pin [electrical_violators] {
    if { [lsearch -exact $electrical_before $pin] < 0 } {
      lappend violators $pin
    }
  }
  if { [llength $violators] == 0 } {
    break
  }
  foreach pin $violators {
    set object [get_pins -quiet $pin]
    if { $object eq "" } {
      continue
    }
    set suspects [list [get_full_name [get_cells -of_objects $object]]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"] {
      lappend suspects [get_full_name [get_cells -of_objects $driver]]
    }
    foreach name $suspects {
      if { [dict exists $changed $name] } {
        revert $name
        incr reverted
      }
    }
  }
}

# ENDPOINTS AGAINST THE RULE
# An endpoint under the margin before must keep its slack, and any other must keep the margin, both at the
# report's resolution of 0.1 ps. A swap in the fan-in of an endpoint that breaks the rule, or on a net of that
# fan-in, goes back, since slews merge downstream of the cells that the checks above looked at.
proc losses {} {
  global critical margin
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor [expr { [dict exists $critical $endpoint] ? [dict get $critical $endpoint] : $margin }]
    if { $slack < $floor - 0.05 } {
      lappend found [list $endpoint $slack $floor]
    }
  }
  return $found
}

proc revert_cones { losses resized_too } {
  global changed
  set endpoints {}
  foreach loss $losses {
    lappend endpoints {*}[get_pins -quiet [lindex $loss 0]] {*}[get_ports -quiet [lindex $loss 0]]
  }
  set suspects [dict create]
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    dict set suspects [get_full_name $cell] 1
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        dict set suspects [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $suspects] {
    if { [dict exists $changed $name] && ($resized_too || ![lindex [dict get $changed $name] 3]) } {
      revert $name
      incr count
    }
  }
  return $count
}

set cone_reverts 0
for { set round 0 } { $round < 5 } { incr round } {
  set found [losses]
  if { [llength $found] == 0 } {
    break
  }
  incr cone_reverts [revert_cones $found 1]
}

set resized_cells {}
set transitions [dict create]
dict for {name change} $changed {
  lassign $change inst original master resized
  if { $resized } {
    lappend resized_cells $inst
  }
  dict incr transitions "$original -> $master"
}
puts $report "cells changed: [dict size $changed], of which resized: [llength $resized_cells],\
  threshold only: [expr { [dict size $changed] - [llength $resized_cells] }],\
  reverted for electrical limits: $reverted, reverted in the fan-in of an endpoint: $cone_reverts"
foreach {transition count} [lsort -stride 2 -index 1 -integer -decreasing $transitions] {
  puts $report [format "  %6d  %s" $count $transition]
}

# ROUTING
# A new threshold keeps the footprint and the pins, so only resized cells leave a gap for a filler and
# have their nets routed again. The global router takes the rest of the layout as it stands.
if { [llength $resized_cells] > 0 } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  filler_placement -prefix DOWNSIZE_FILLER_ $::env(FILL_CELLS)
  check_placement
  set touched [dict create]
  foreach inst $resized_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "nets routed again: [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_downsize_drc.rpt -verbose 1
  if { [check_antennas] } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_downsize_drc.rpt -verbose 1
  }
  global_connect
  set file [open $::env(REPORTS_DIR)/6_0_downsize_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  puts $report "routing violations after the route: $violations"
  if { $violations > 0 } {
    utl::error FLW 1140 "The route after downsizing left $violations violations, see $::env(REPORTS_DIR)/6_0_downsize_drc.rpt."
  }
}

# AFTER
# Setup is read again on the new wiring. Threshold swaps in the fan-in of an endpoint that now breaks the rule
# go back once more, which needs no routing. Hold at FF must keep its worst slack and gain no negative endpoint.
annotate $work/after_slow.spef
set late_reverts [revert_cones [losses] 0]
set found [losses]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set setup_after [get_property $path slack]
set electrical_new {}
foreach pin [electrical_violators] {
  if { [lsearch -exact $electrical_before $pin] < 0 } {
    lappend electrical_new $pin
  }
}
write_db $work/downsized.odb
set fast_after [fast_corner $work/downsized.odb after]

# A hold miss that the stage found is allowed only where it stood before at the same slack or worse.
set hold_losses {}
dict for {endpoint slack} [dict get $fast_after negative] {
  if { ![dict exists $fast_before negative $endpoint] || $slack < [dict get $fast_before negative $endpoint] } {
    lappend hold_losses $endpoint
  }
}

puts $report "threshold swaps reverted after the route: $late_reverts, cells changed in the end: [dict size $changed]"
puts $report [format "after: setup at SS %.1f ps (%s), hold at FF %.1f ps (%s)" \
  $setup_after [get_full_name [get_property $path endpoint]] [dict get $fast_after worst] [dict get $fast_after endpoint]]
puts $report "negative hold endpoints before: [dict size [dict get $fast_before negative]],\
  after: [dict size [dict get $fast_after negative]], new or worse: [llength $hold_losses]"
puts $report "endpoints that lost setup against the rule: [llength $found]"
foreach loss [lrange $found 0 19] {
  puts $report [format "  %s %.1f ps, at least %.1f ps" {*}$loss]
}
puts $report "new electrical violations: [llength $electrical_new]"
close $report

if { $setup_after < $setup_before - 0.05 || [llength $found] > 0 } {
  utl::error FLW 1141 "Setup at SS fell at [llength $found] endpoints, to [format %.1f $setup_after] ps at worst\
    (before [format %.1f $setup_before] ps), see $::env(REPORTS_DIR)/6_0_downsize.rpt."
}
if { [dict get $fast_after worst] < [dict get $fast_before worst] || [llength $hold_losses] > 0 } {
  utl::error FLW 1142 "Hold at FF fell to [dict get $fast_after worst] ps from [dict get $fast_before worst] ps,\
    with [llength $hold_losses] new or worse negative endpoints, see $::env(REPORTS_DIR)/6_0_downsize.rpt."
}
if { [llength $electrical_new] > 0 } {
  utl::error FLW 1143 "Downsizing broke [llength $electrical_new] slew, capacitance or fanout limits,\
    such as [lindex $electrical_new 0]."
}

file copy -force $work/downsized.odb $::env(RESULTS_DIR)/6_1_fill.odb
