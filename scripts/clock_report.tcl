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
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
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

# TREE SEGMENTS
# The latest and the earliest sink of each partition and of the top are traced back to the clock port,
# stage by stage, and the path is cut where it enters the partition.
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

set segments [open $out/segments.tsv w]
puts $segments "part\tsink\tinsertion\tpin_arrival\tstages_outside\tstages_inside\tgates"
set by_part {}
dict for {cell arrival} $latency {
  dict lappend by_part [partition_of $cell] [list $cell $arrival]
}
dict for {part entries} $by_part {
  set ranked [lsort -real -index 1 $entries]
  foreach entry [list [lindex $ranked 0] [lindex $ranked end]] {
    lassign $entry cell arrival
    set pin [dict get $sinks $cell]
    set outside 0
    set inside 0
    set gates 0
    set pin_arrival 0.0
    set crossed 0
    while { 1 } {
      set driver [clock_driver $pin]
      if { $driver eq "" && $part ne "top" && !$crossed } {
        set crossed 1
        set driver [clock_driver [get_pins $part/clk]]
      }
      if { $driver eq "" } break
      set input [clock_input $driver]
      if { $input eq "" } break
      set name [get_full_name $input]
      if { [string match ICG* [get_property [$input instance] ref_name]] } {
        incr gates
      }
      if { [partition_of $name] eq $part && $part ne "top" } {
        incr inside
        set pin_arrival [get_property $input arrival_max_rise]
      } else {
        incr outside
      }
      set pin $input
    }
    if { $part eq "top" } {
      set pin_arrival 0.0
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

# CLOCK SLEW
# Every pin of the clock network, from the port through buffers and gates to the sinks.
set limits $out/max_slew.rpt
report_check_types -max_slew -violators -digits 1 > $limits
set over {}
set file [open $limits]
foreach line [split [read $file] "\n"] {
  if { [llength $line] >= 4 && [string match *VIOLATED* $line] } {
    dict set over [lindex $line 0] 1
  }
}
close $file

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
