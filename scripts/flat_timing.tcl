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
# Ties, unread macro outputs and buffers left without a load have no parasitics. Any other count here
# points at a net that the joined SPEF missed.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
foreach {key pattern} {unannotated {Found (\d+) unannotated} partial {Found (\d+) partially}} {
  set count 0
  regexp $pattern $text -> count
  summary_line ${key}_drivers $count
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
