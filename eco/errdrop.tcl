source $::env(SCRIPTS_DIR)/load.tcl
load_design [file join .. $::env(ECO_START_VARIANT) 6_final.odb] [file join .. $::env(ECO_START_VARIANT) 6_final.sdc]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set_thread_count $::env(NUM_CORES)

source [file join [file dirname [info script]] queries.tcl]

# Nets whose pins change. Rebuilt nets lose a pin, so their wires go and are routed anew. Every other
# touched net keeps its wires, and the router only adds the branch to its new pin.
set touched_nets {}
set rebuilt_nets {}
proc touch { net { rebuilt 0 } } {
  global touched_nets rebuilt_nets
  if { [lsearch -exact $touched_nets $net] < 0 } {
    lappend touched_nets $net
  }
  if { $rebuilt && [lsearch -exact $rebuilt_nets $net] < 0 } {
    lappend rebuilt_nets $net
  }
}

# SPARES
# A spare is free while its output is open. The nearest free spare of a kind to the middle of the cells
# that a gate joins takes the gate. Its dont_touch is lifted while it is rewired and then put back, and its
# inputs leave the cluster's tie net, which keeps its dont_touch off until it is routed again.
set used_spares {}
proc take_spare { kind anchors } {
  global used_spares report
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [center $anchor] anchor_x anchor_y
    set x [expr { $x + $anchor_x }]
    set y [expr { $y + $anchor_y }]
  }
  set target [list [expr { $x / [llength $anchors] }] [expr { $y / [llength $anchors] }]]
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_*_${kind}_*" [$inst getName]] || [lsearch -exact $used_spares $inst] >= 0 } {
      continue
    }
    if { [[$inst findITerm Y] getNet] ne "NULL" } {
      continue
    }
    set span [distance [center $inst] $target]
    if { $best eq "NULL" || $span < $best_distance } {
      set best $inst
      set best_distance $span
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 980 "No free spare $kind is left."
  }
  lappend used_spares $best
  return [list $best [expr { $best_distance / 1000.0 }]]
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old 1
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Maps one gate of the change onto a spare and returns its output net, named after the gate. The spare is
# the nearest free one to its inputs' drivers, unless one was reserved for it.
proc spare_gate { kind name pins { reserved {} } } {
  global report
  set block [ord::get_db_block]
  if { [llength $reserved] > 0 } {
    lassign $reserved inst span
  } else {
    set anchors {}
    foreach {pin net} $pins {
      set source [driver $net]
      if { $source ne "NULL" } {
        lappend anchors [$source getInst]
      }
    }
    lassign [take_spare $kind $anchors] inst span
  }
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block eco_errdrop_$name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  connect_pin $inst Y $output
  $inst setDoNotTouch 1
  set location [$inst getLocation]
  puts $report [format "%-14s %-26s at %7.3f %7.3f, %5.1f um from its inputs' drivers" $name [$inst getName] \
    [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }] $span]
  return $output
}

# SPARES ON THE LATE PATH
# The old next value of each counter bit comes from the discard decision, the latest signal of the change,
# and passes two of its gates to the register. Their spares are therefore taken first, nearest to the
# register, before the early decode, reset and saturation gates take theirs.
set counter {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend counter [register u_pass_scheduler.errdrop\[$bit\]]
}
set late_spares {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  set register [lindex $counter $bit]
  set next_driver [[driver [pin_net $register D]] getInst]
  lappend late_spares [take_spare nor2 [list $next_driver $register]] [take_spare nor2 [list $register]]
}

# WRITE DECODE
# A register write to address 0x05 in a header. The FREEZE change already decodes the operation, the word
# and the header and the upper address bits, so only the low four address bits are new: 0101 against the
# port register's complemented outputs.
set address_high [$block findNet eco_freeze_address_high_output]
set operation_high [$block findNet eco_freeze_operation_high_output]
set operation_low [$block findNet eco_freeze_operation_low_output]
set configuration_word [$block findNet eco_freeze_configuration_word_output]
set header [$block findNet eco_freeze_header_output]
foreach net [list $address_high $operation_high $operation_low $configuration_word $header] {
  if { $net eq "NULL" } {
    utl::error FLW 981 "The FREEZE change's decode nets are missing, so this is not the FREEZE top."
  }
}

set address_ones [spare_gate nor2 address_ones [list \
  A [complement u_input_port.word_data\[50\]] B [complement u_input_port.word_data\[48\]]]]
set address_zeros [spare_gate nand2 address_zeros [list \
  A [complement u_input_port.word_data\[51\]] B [complement u_input_port.word_data\[49\]]]]
set upper [spare_gate nand2 upper [list A $address_high B $operation_high]]
set word [spare_gate nand2 word [list A $operation_low B $configuration_word]]
set header_ones [spare_gate nand2 header_ones [list A $header B $address_ones]]
set first_half [spare_gate nor2 first_half [list A $address_zeros B $upper]]
set second_half [spare_gate nor2 second_half [list A $word B $header_ones]]
set clear_complement [spare_gate nand2 clear_complement [list A $first_half B $second_half]]

# RESET
# The counter's next value is forced to 0 on reset or a clear. The reset comes from the copy of the top's
# reset tree nearest to the counter, in whichever polarity that copy has.
set middle [center [lindex $counter 0]]
set reset_register [register u_reset_pipeline.top_rst_n]
set reset_nets [list [list [pin_net $reset_register QN] 1]]
set reset_choice {}
set reset_distance {}
for { set index 0 } { $index < [llength $reset_nets] } { incr index } {
  lassign [lindex $reset_nets $index] net active_high
  # Copies whose wires stay at or below M4 come first, so that the branch cannot touch a held mask.
  set span [expr { [distance [center [[driver $net] getInst]] $middle] + ([wire_top $net] > 4 ? 1000000000 : 0) }]
  if { $reset_distance eq "" || $span < $reset_distance } {
    set reset_choice [list $net $active_high]
    set reset_distance $span
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master] } {
      continue
    }
    set polarity [expr { [string match INV* $master] ? !$active_high : $active_high }]
    lappend reset_nets [list [pin_net $load Y] $polarity]
  }
}
lassign $reset_choice reset_net reset_active_high
puts $report "reset copy: [$reset_net getName], active [expr { $reset_active_high ? "high" : "low" }],\
  [expr { ($reset_distance % 1000000000) / 1000.0 }] um from the counter, wires up to M[wire_top $reset_net]"
if { $reset_active_high } {
  set reset_net [spare_gate inv reset_complement [list A $reset_net]]
}
set kill [spare_gate nand2 kill [list A $clear_complement B $reset_net]]

# SATURATION
# The count is full when every register holds 1, that is when every complemented output is 0.
set pairs {}
for { set bit 0 } { $bit < 8 } { incr bit 2 } {
  lappend pairs [spare_gate nor2 ones_$bit [list \
    A [pin_net [lindex $counter $bit] QN] B [pin_net [lindex $counter [expr { $bit + 1 }]] QN]]]
}
set low_half [spare_gate nand2 low_half [list A [lindex $pairs 0] B [lindex $pairs 1]]]
set high_half [spare_gate nand2 high_half [list A [lindex $pairs 2] B [lindex $pairs 3]]]
set full [spare_gate nor2 full [list A $low_half B $high_half]]

# NEXT VALUE
# Each register takes its old next value, or 1 when the count is full, and 0 on a clear or reset:
# NOR(kill, NOR(full, next)). A full count therefore holds, and a clear wins over a discard.
for { set bit 0 } { $bit < 8 } { incr bit } {
  set register [lindex $counter $bit]
  set next [pin_net $register D]
  set held [spare_gate nor2 held_$bit [list A $full B $next] [lindex $late_spares [expr { 2 * $bit }]]]
  set data [spare_gate nor2 data_$bit [list A $kill B $held] [lindex $late_spares [expr { 2 * $bit + 1 }]]]
  connect_pin $register D $data
}
puts $report "dead logic: none, since every old next value still feeds its register through the new gates"

# PLACEMENT AND FILL
# No cell is added, moved or removed: the spares stand where the base placed them.
set clusters {}
foreach inst $used_spares {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  if { [lsearch -exact $clusters $cluster] < 0 } {
    lappend clusters $cluster
  }
}
puts $report "spares used: [llength $used_spares] in [llength $clusters] clusters"

# ROUTING
# The router mends wires of nets that a change never touched wherever it finds something to improve,
# dont_touch or not, so the touched nets are routed in a scratch copy of the design read from DEF. There
# every other net's wires are special wiring that the router cannot move, and only the touched nets' new
# wires come back into this database. Every touched net is held to the ECO's layers, but a net that the change
# taps and that already runs on M5 or M6 can gain its branch through new vias from there, so the masks held
# are those from V6 up (run M1).
set held_before {}
foreach net $touched_nets {
  dict set held_before [$net getName] [held_shapes $net]
}
foreach net $rebuilt_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set work $::env(RESULTS_DIR)/eco_route
file mkdir $work
set list [open $work/touched.txt w]
set high_nets {}
foreach net $touched_nets {
  if { [wire_top $net] > 4 } {
    lappend high_nets [$net getName]
  }
  puts $list "[$net getName] $::env(ECO_ROUTING_LAYERS)"
}
close $list
write_def $work/edit.def
puts $report "nets touched: [llength $touched_nets], of which rebuilt: [llength $rebuilt_nets]"
puts $report "tapped nets with wires above M4: [llength $high_nets] ([join $high_nets {, }])"
foreach net $touched_nets {
  puts $report "  [$net getName][expr { [lsearch -exact $rebuilt_nets $net] >= 0 ? " (rebuilt)" : "" }]"
}

set ::env(ECO_ROUTE_WORK) $work
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] held_route.tcl] > $work/held_route.log 2>@1
if { [file size $work/route_drc.rpt] > 0 } {
  utl::error FLW 983 "The scratch route left violations, see $work/route_drc.rpt."
}

# The touched nets' wires come back from the scratch route's DEF, one routing statement at a time.
proc encode_routing { net text } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement [regexp -all -inline {(?:ROUTED|NEW) [^\n;]*} $text] {
    set tokens [regexp -all -inline {\S+} $statement]
    $encoder newPath [$tech findLayer [lindex $tokens 1]] ROUTED
    set x ""
    set y ""
    for { set index 2 } { $index < [llength $tokens] } { incr index } {
      set token [lindex $tokens $index]
      if { $token eq "(" } {
        set end [lsearch -start $index $tokens ")"]
        set fields [lrange $tokens [expr { $index + 1 }] [expr { $end - 1 }]]
        if { [lindex $fields 0] ne "*" } {
          set x [lindex $fields 0]
        }
        if { [lindex $fields 1] ne "*" } {
          set y [lindex $fields 1]
        }
        if { [llength $fields] == 3 } {
          $encoder addPoint $x $y [lindex $fields 2]
        } else {
          $encoder addPoint $x $y
        }
        set index $end
      } elseif { $token eq "RECT" } {
        $encoder addRect {*}[lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]]
        set index [expr { $index + 6 }]
      } elseif { [set via [$tech findVia $token]] ne "NULL" } {
        $encoder addTechVia $via
      } elseif { [set via [$block findVia $token]] ne "NULL" } {
        $encoder addVia $via
      } else {
        utl::error FLW 984 "Unknown routing word $token of [$net getName] in the scratch route."
      }
    }
  }
  $encoder end
}

set routed [open $work/routed.def]
set text [read $routed]
close $routed
set text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
foreach net $touched_nets {
  set start [string first "\n    - [$net getName] " $text]
  if { $start < 0 } {
    utl::error FLW 987 "[$net getName] is missing from the scratch route."
  }
  set stop [string first "\n    - " $text [expr { $start + 1 }]]
  encode_routing $net [string range $text $start [expr { $stop < 0 ? "end" : $stop }]]
}
foreach net $rebuilt_nets {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_connect

# HELD MASKS
# Every touched net must have the same shapes from V6 up as before, so that the stage fails here rather than
# at sign-off's comparison.
set moved {}
foreach net $touched_nets {
  if { [held_shapes $net] ne [dict get $held_before [$net getName]] } {
    lappend moved [$net getName]
  }
}
puts $report "touched nets whose shapes from V6 up changed: [llength $moved]"
if { [llength $moved] > 0 } {
  utl::error FLW 988 "[llength $moved] touched nets changed shapes on the held masks, such as [lindex $moved 0]."
}

# TIMING OF THE CHANGE
# The counter's registers are timed on extracted wires at both corners, and the stage fails on a miss or
# on any slew, capacitance or fanout violation rather than repairing cells that the change did not touch.
# The timer sees the extracted wires only once they are written and read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_REPORT)].spef
read_spef [file rootname $::env(ECO_REPORT)].spef
set_propagated_clock [all_clocks]
set endpoints {}
foreach register $counter {
  lappend endpoints [get_pins [plain_name $register]/D]
}
set misses 0
foreach delay {max min} {
  foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      incr misses
    }
    puts $report [format "%s slack %7.1f ps at %s" $delay $slack [get_full_name [get_property $path endpoint]]]
  }
}
sta::redirect_string_begin
report_checks -path_delay max -to $endpoints -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $endpoints -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
puts $report $electrical
close $report
if { $misses > 0 || [string match *VIOLATED* $electrical] } {
  utl::error FLW 982 "The change misses timing at $misses endpoints or breaks an electrical limit, see $::env(ECO_REPORT)."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
