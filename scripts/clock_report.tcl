source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(FLAT_OUT)
set flat_summary [open $out/summary.tsv.part w]

# The tree is judged on its own delays. The constraints' OCV derates belong to the timing check and
# would add 5% of the insertion to every skew.
unset_timing_derate

proc partition_of {name} {
  if { [regexp {^(u_slice[0-9]|u_gradient)/} $name -> instance] } {
    return $instance
  }
  return top
}

# SINKS
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![string match ICG* [get_property [$pin instance] ref_name]] } {
    dict set sinks [get_full_name [$pin instance]] $pin
  }
}
set memories {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set memories [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      dict set sinks [get_full_name $cell] $pin
    }
  }
}

# INSERTION
set latency {}
set unclocked {}
set table [open $out/insertion.tsv w]
dict for {cell pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || abs($arrival) > 1e20 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency $cell $arrival
  puts $table "[get_full_name $pin]\t[format %.1f $arrival]"
}
close $table
set ranked [lsort -real -stride 2 -index 1 $latency]
summary_line sinks [dict size $sinks]
summary_line unclocked [llength $unclocked]
summary_line unclocked_pins [lrange $unclocked 0 9]
summary_line insertion_min [format %.1f [lindex $ranked 1]]
summary_line insertion_min_pin [lindex $ranked 0]
summary_line insertion_max [format %.1f [lindex $ranked end]]
summary_line insertion_max_pin [lindex $ranked end-1]

# CLOCK PATHS
# Each sink's clock is traced back to the port, stage by stage, and the path crosses into the top at the
# partition's clk pin. The stages above every cell are kept, so a leaf's path is walked once for all its sinks.
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  while { $net ne "" } {
    set port ""
    foreach other [get_pins -of_objects $net] {
      if { ![get_property $other is_hierarchical] } {
        if { [get_property $other direction] == "output" } {
          return $other
        }
      } elseif { [get_property $other direction] == "input" } {
        set port $other
      }
    }
    if { $port eq "" } break
    set net [get_nets -of_objects $port]
  }
  return ""
}

proc clock_input {driver} {
  foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if { [sta::is_clock $input] } {
      return $input
    }
  }
  return ""
}

set upstream {}
proc clock_path {pin} {
  global upstream
  set driver [clock_driver $pin]
  set part [partition_of [get_full_name $pin]]
  if { $driver eq "" && $part ne "top" } {
    set driver [clock_driver [get_pins $part/clk]]
  }
  if { $driver eq "" } {
    return {}
  }
  set input [clock_input $driver]
  if { $input eq "" } {
    return {}
  }
  if { ![dict exists $upstream $input] } {
    dict set upstream $input [clock_path $input]
  }
  return [linsert [dict get $upstream $input] 0 $input]
}

# Stages outside and inside the sink's partition, the clock gates among them, and the partition's first
# clock cell.
set stage_kinds {}
proc path_counts {part path} {
  global stage_kinds
  set outside 0
  set inside 0
  set gates 0
  set first ""
  foreach stage $path {
    if { ![dict exists $stage_kinds $stage] } {
      dict set stage_kinds $stage [list [partition_of [get_full_name $stage]] \
                                     [string match ICG* [get_property [$stage instance] ref_name]]]
    }
    lassign [dict get $stage_kinds $stage] owner gate
    incr gates $gate
    if { $owner eq $part && $part ne "top" } {
      incr inside
      set first $stage
    } else {
      incr outside
    }
  }
  return [list $outside $inside $gates $first]
}

# STRUCTURE BY PART
# A path that stops short of a port is a break in the trace, not a short tree, so its sink is reported.
set parts [concat top {*}[dict values [dict get $flat_inputs partitions]]]
set network {}
set sink_counts {}
set stage_counts {}
set first_cells {}
set roots {}
set untraced {}
dict for {cell pin} $sinks {
  set part [partition_of $cell]
  dict incr sink_counts $part
  set path [clock_path $pin]
  set root $pin
  if { [llength $path] } {
    set root [lindex $path end]
  }
  if { ![dict exists $roots $root] } {
    dict set roots $root [llength [get_ports -of_objects [get_nets -of_objects $root]]]
  }
  if { ![dict get $roots $root] } {
    lappend untraced [get_full_name $pin]
    continue
  }
  lassign [path_counts $part $path] outside inside gates first
  dict lappend stage_counts $part [list [llength $path] $inside]
  foreach stage $path {
    dict set network $stage 1
  }
  if { $first ne "" } {
    dict set first_cells $part $first 1
  }
}
summary_line untraced [llength $untraced]
summary_line untraced_pins [lrange $untraced 0 9]

set buffer_counts {}
set buffer_areas {}
set gate_counts {}
foreach part $parts {
  dict incr sink_counts $part 0
  dict set buffer_counts $part 0
  dict set buffer_areas $part 0.0
  dict set gate_counts $part 0
}
foreach stage [dict keys $network] {
  set owner [partition_of [get_full_name $stage]]
  set cell [$stage instance]
  if { [string match ICG* [get_property $cell ref_name]] } {
    dict incr gate_counts $owner
  } elseif { ![dict exists $sinks [get_full_name $cell]] } {
    dict incr buffer_counts $owner
    set area [get_property [get_property $cell liberty_cell] area]
    dict set buffer_areas $owner [expr { [dict get $buffer_areas $owner] + $area }]
  }
}

set by_part {}
dict for {cell arrival} $latency {
  dict lappend by_part [partition_of $cell] [list $cell $arrival]
}
set table [open $out/structure.tsv w]
puts $table [join {part sinks buffers buffer_area gates stages_min stages_max inside_min inside_max
                    insertion_min insertion_max pin_min pin_max} "\t"]
foreach part $parts {
  set row [list $part [dict get $sink_counts $part] [dict get $buffer_counts $part] \
             [format %.2f [dict get $buffer_areas $part]] [dict get $gate_counts $part]]
  if { [dict exists $stage_counts $part] } {
    set counts [dict get $stage_counts $part]
    set total [lsort -integer [lmap entry $counts { lindex $entry 0 }]]
    set inside [lsort -integer [lmap entry $counts { lindex $entry 1 }]]
    lappend row [lindex $total 0] [lindex $total end]
  } else {
    set inside {}
    lappend row - -
  }
  if { $part eq "top" || [llength $inside] == 0 } {
    lappend row - -
  } else {
    lappend row [lindex $inside 0] [lindex $inside end]
  }
  if { [dict exists $by_part $part] } {
    set ranked [lsort -real -index 1 [dict get $by_part $part]]
    lappend row [format %.1f [lindex $ranked 0 1]] [format %.1f [lindex $ranked end 1]]
  } else {
    lappend row - -
  }
  if { [dict exists $first_cells $part] } {
    set pins [dict keys [dict get $first_cells $part]]
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    lappend row [format %.1f [lindex $arrivals 0]] [format %.1f [lindex $arrivals end]]
  } else {
    lappend row - -
  }
  puts $table [join $row "\t"]
}
close $table

# TREE SEGMENTS
# The latest and the earliest sink of each partition and of the top, with the path cut where it enters the
# partition.
set segments [open $out/segments.tsv w]
puts $segments "part\tsink\tinsertion\tpin_arrival\tstages_outside\tstages_inside\tgates"
dict for {part entries} $by_part {
  set ranked [lsort -real -index 1 $entries]
  foreach entry [list [lindex $ranked 0] [lindex $ranked end]] {
    lassign $entry cell arrival
    lassign [path_counts $part [clock_path [dict get $sinks $cell]]] outside inside gates first
    set pin_arrival 0.0
    if { $first ne "" } {
      set pin_arrival [get_property $first arrival_max_rise]
    }
    puts $segments [format "%s\t%s\t%.1f\t%.1f\t%d\t%d\t%d" $part $cell $arrival $pin_arrival $outside $inside $gates]
  }
}
close $segments

# SKEW BETWEEN REGISTERS THAT TALK
# Each capturing register's data pins are traced back to the registers that launch into them. Scan
# inputs count only in shift mode, where the chains are real paths.
set worst {all {0 "" ""} cross {0 "" ""}}
set pairs {all 0 cross 0}
dict for {cell pin} $sinks {
  if { ![dict exists $latency $cell] } continue
  set data {}
  foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if { [sta::is_clock $input] } continue
    if { $flat_mode == "func" && [get_property $input lib_pin_name] in {SI SE} } continue
    lappend data $input
  }
  if { [llength $data] == 0 } continue
  set launchers {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set source [get_full_name [$start instance]]
    if { [dict exists $latency $source] } {
      dict set launchers $source 1
    }
  }
  foreach source [dict keys $launchers] {
    set skew [expr { [dict get $latency $cell] - [dict get $latency $source] }]
    set kinds all
    if { [partition_of $source] != [partition_of $cell] } {
      lappend kinds cross
    }
    foreach kind $kinds {
      dict incr pairs $kind
      if { abs($skew) > abs([lindex [dict get $worst $kind] 0]) } {
        dict set worst $kind [list $skew $source $cell]
      }
    }
  }
}
foreach kind {all cross} {
  lassign [dict get $worst $kind] skew source cell
  summary_line ${kind}_pairs [dict get $pairs $kind]
  summary_line ${kind}_skew [format %.1f $skew]
  summary_line ${kind}_launch $source
  summary_line ${kind}_capture $cell
}

# PORT REGISTERS
# The first flop behind each input and the last one before each output, for the top at its ports and for
# each partition copy at its pins, against the mean arrival over the flops of that level. A pin that is tied
# off or left open in the assembly reaches no flop and is only counted. Scan pins are left out in func mode,
# as for the skew.
set levels [dict create top [list [all_inputs -no_clocks] [all_outputs]]]
foreach part [lrange $parts 1 end] {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $part] -filter "direction == input"] {
    if { [get_full_name $pin] ne "$part/clk" } {
      lappend inputs $pin
    }
  }
  dict set levels $part [list $inputs [get_pins -of_objects [get_cells $part] -filter "direction == output"]]
}

set flops {}
dict for {cell arrival} $latency {
  if { ![dict exists $memories $cell] } {
    dict set flops [partition_of $cell] $cell $arrival
  }
}

set levels_table [open $out/port_levels.tsv w]
puts $levels_table "level\tflops\tmean\tports\tports_without_register\tport_registers"
set registers_table [open $out/port_registers.tsv w]
puts $registers_table "level\tregister\tside\tport\tarrival\toffset"
set idle_table [open $out/ports_without_register.tsv w]
puts $idle_table "level\tport"
dict for {level ports} $levels {
  if { ![dict exists $flops $level] } {
    puts $levels_table "$level\t0\t-\t0\t0\t0"
    continue
  }
  set members [dict get $flops $level]
  set mean [expr { [tcl::mathop::+ {*}[dict values $members]] / [dict size $members] }]
  lassign $ports inputs outputs
  set found {}
  set idle 0
  foreach port [concat $inputs $outputs] {
    if { [get_property $port direction] == "input" } {
      set side in
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set side out
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set reached 0
    foreach pin $pins {
      set cell [get_full_name [$pin instance]]
      if { ![dict exists $members $cell] } continue
      if { $side == "in" && [sta::is_clock $pin] } continue
      if { $side == "in" && $flat_mode == "func" && [get_property $pin lib_pin_name] in {SI SE} } continue
      incr reached
      if { ![dict exists $found $cell] } {
        dict set found $cell [list $side [get_full_name $port]]
      } elseif { $side ni [lindex [dict get $found $cell] 0] } {
        dict set found $cell [list "in out" [lindex [dict get $found $cell] 1]]
      }
    }
    if { $reached == 0 } {
      incr idle
      puts $idle_table "$level\t[get_full_name $port]"
    }
  }
  puts $levels_table [format "%s\t%d\t%.2f\t%d\t%d\t%d" $level [dict size $members] $mean \
                        [llength [concat $inputs $outputs]] $idle [dict size $found]]
  dict for {cell source} $found {
    lassign $source side port
    set arrival [dict get $members $cell]
    set offset [expr { $arrival - $mean }]
    puts $registers_table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $level $cell $side $port $arrival $offset]
  }
}
close $levels_table
close $registers_table
close $idle_table

# CLOCK SLEW
# Every pin of the clock network, from the port through buffers and gates to the sinks.
set limits $out/max_slew.rpt
report_check_types -max_slew -violators -digits 1 > $limits
set over {}
set unread 0
set file [open $limits]
foreach line [split [read $file] "\n"] {
  if { ![string match *VIOLATED* $line] } continue
  if { [llength $line] >= 4 } {
    dict set over [lindex $line 0] 1
  } else {
    incr unread
  }
}
close $file
summary_line slew_report_unread $unread

set table [open $out/clock_slew.tsv w]
set slew_max {0 ""}
set sink_slew_max {0 ""}
set clock_pins 0
set clock_over {}
set sink_pins {}
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] || [get_property $pin is_hierarchical] } continue
  incr clock_pins
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  puts $table "$name\t[format %.1f $slew]"
  if { $slew > [lindex $slew_max 0] } {
    set slew_max [list $slew $name]
  }
  if { [dict exists $over $name] } {
    lappend clock_over $name
  }
  set cell [get_property [$pin instance] ref_name]
  if { [get_property $pin direction] == "input" && ([dict exists $sinks [get_full_name [$pin instance]]] || [string match ICG* $cell]) } {
    if { $slew > [lindex $sink_slew_max 0] } {
      set sink_slew_max [list $slew $name]
    }
    lappend sink_pins [list $name $slew]
  }
}
close $table
summary_line clock_pins $clock_pins
summary_line slew_max [format %.1f [lindex $slew_max 0]]
summary_line slew_max_pin [lindex $slew_max 1]
summary_line slew_over_limit [llength $clock_over]
summary_line slew_over_limit_pins [lrange $clock_over 0 9]
summary_line sink_slew_max [format %.1f [lindex $sink_slew_max 0]]
summary_line sink_slew_max_pin [lindex $sink_slew_max 1]
set over60 [lmap entry $sink_pins { if { [lindex $entry 1] > 60.0 } { lindex $entry 0 } else continue }]
summary_line sink_slew_over_60 [llength $over60]

close $flat_summary
file rename -force $out/summary.tsv.part $out/summary.tsv
