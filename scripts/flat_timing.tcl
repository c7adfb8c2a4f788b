source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(FLAT_OUT)
set flat_summary [open $out/summary.tsv.part w]

# WORST SLACK
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "Error: no $check path to time"
    exit 1
  }
  set path [lindex $paths 0]
  summary_line ${check}_slack [format %.1f [get_property $path slack]]
  summary_line ${check}_start [get_full_name [get_property $path startpoint]]
  summary_line ${check}_end [get_full_name [get_property $path endpoint]]
  summary_line ${check}_tns [format %.1f [total_negative_slack -$delay]]
}

# ANNOTATION
# Every driver read without parasitics is listed with its kind. An open output of a spare cell is expected:
# the cell's name starts with spare_, each of its inputs is on a tie cell's net, and nothing loads its
# output. An open output of any other cell is listed too. A driver with a load fails the check, because
# its net is timed without wires.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
set partial 0
regexp {Found (\d+) partially} $text -> partial
summary_line partial_drivers $partial

proc tied { cell } {
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set constant 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      if { [llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] == 0 } {
        set constant 1
      }
    }
    if { !$constant } {
      return 0
    }
  }
  return 1
}

set kinds [dict create spare 0 open 0 loaded 0]
set listing [open $out/unannotated.tsv w]
foreach name [regexp -all -inline -line {^ +\S+$} $text] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set master ""
  if { $pin eq "" } {
    set source [get_ports -quiet $name]
    set cell ""
  } else {
    set source $pin
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  }
  set loads 0
  if { $source ne "" } {
    foreach load [get_fanout -from $source -flat -only_cells -levels 1] {
      if { [get_full_name $load] ne $cell } {
        incr loads
      }
    }
  }
  if { $source eq "" || $loads > 0 } {
    set kind loaded
  } elseif { $cell ne "" && [string match spare_* [get_property [get_cells $cell] name]] && [tied [get_cells $cell]] } {
    set kind spare
  } else {
    set kind open
  }
  dict incr kinds $kind
  puts $listing "$kind\t$name\t$master"
}
close $listing
summary_line unannotated_drivers [expr { [dict get $kinds spare] + [dict get $kinds open] + [dict get $kinds loaded] }]
foreach kind {spare open loaded} {
  summary_line unannotated_$kind [dict get $kinds $kind]
}

# WORST PATHS
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields \
  -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $out/hold_endpoints.rpt

close $flat_summary
file rename -force $out/summary.tsv.part $out/summary.tsv
