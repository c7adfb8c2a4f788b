foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(BOUNDARY_TOP)

# CLOCK PIN DRIVERS
# Both analyses can take another size for the cells that drive the partitions' clock pins. The routed wires
# stay as they are, so the models' clock pin capacitance can be judged against other drivers.
if { $::env(BOUNDARY_CLOCK_DRIVER) ne "" } {
  foreach instance $::env(BOUNDARY_INSTANCES) {
    set net [get_nets -of_objects [get_pins $instance/clk]]
    set drivers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if { [llength $drivers] != 1 } {
      error "[get_full_name $net] at $instance/clk has [llength $drivers] drivers"
    }
    replace_cell $drivers $::env(BOUNDARY_CLOCK_DRIVER)
    if { [get_property $drivers ref_name] ne $::env(BOUNDARY_CLOCK_DRIVER) } {
      error "[get_full_name $drivers] was not replaced"
    }
    puts "clock pin driver [get_full_name $drivers] of $instance: [get_property $drivers ref_name]"
  }
}

# The loads that the constraints set on the ports reach the timer only with parasitics read after them.
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)
report_checks -path_delay min_max -format end -digits 1

# A driver whose loads are partly outside the parasitics points at a net that the joined SPEF missed.
set out_dir [file dirname $::env(BOUNDARY_OUT)]
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# CROSSING POINTS
# A path shows only leaf pins. With the partition as a model, the partition pin is one of them. In the
# flat design a path crosses a partition input at a load of the pin's net inside the partition, and an
# output at that net's driver.
set flat [expr {$::env(BOUNDARY_VIEW) eq "flat"}]
set crossing [dict create]
set groups [dict create]
foreach instance $::env(BOUNDARY_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if { $name eq "$instance/clk" } {
      continue
    }
    set direction [get_property $pin direction]
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group $pin
    if { !$flat } {
      dict set crossing $name $name
      continue
    }
    set side [expr {$direction eq "input" ? "input" : "output"}]
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if { [get_property $leaf direction] eq $side } {
        dict set crossing [get_full_name $leaf] $name
      }
    }
  }
}

# WORST PATH OF EACH PIN
# Each bus is searched once for the worst paths to every endpoint, and every path is credited to each
# partition pin that it crosses. A pin that no such path crossed is searched alone.
set worst [dict create]
proc credit {paths delay} {
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set leaf [get_full_name [get_property $point pin]]
      if { ![dict exists $::crossing $leaf] } {
        continue
      }
      set pin [dict get $::crossing $leaf]
      if { ![dict exists $::worst $pin $delay] || $slack < [lindex [dict get $::worst $pin $delay] 0] } {
        dict set ::worst $pin $delay [list $slack $start $end]
      }
    }
  }
}

foreach delay {max min} {
  dict for {group pins} $groups {
    set count [expr {4 * [llength $pins]}]
    credit [find_timing_paths -through $pins -path_delay $delay -group_path_count $count -endpoint_path_count 2 \
      -unique_paths_to_endpoint] $delay
  }
  dict for {group pins} $groups {
    foreach pin $pins {
      set name [get_full_name $pin]
      if { ![dict exists $worst $name $delay] } {
        credit [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] $delay
      }
    }
  }
}

set out [open $::env(BOUNDARY_OUT).part w]
dict for {group pins} $groups {
  foreach pin $pins {
    set name [get_full_name $pin]
    set fields [list [file dirname $name] [file tail $name] [get_property $pin direction]]
    foreach delay {max min} {
      if { [dict exists $worst $name $delay] } {
        lappend fields {*}[dict get $worst $name $delay]
      } else {
        lappend fields inf - -
      }
    }
    puts $out [join $fields "\t"]
  }
}
close $out
file rename -force $::env(BOUNDARY_OUT).part $::env(BOUNDARY_OUT)
