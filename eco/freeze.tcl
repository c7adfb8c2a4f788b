source $::env(SCRIPTS_DIR)/load.tcl
load_design [file join .. $::env(ECO_START_VARIANT) 6_final.odb] [file join .. $::env(ECO_START_VARIANT) 6_final.sdc]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set_thread_count $::env(NUM_CORES)

# The global router takes the routed layout as it stands, and later reroutes only what the change touches.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source [file join [file dirname [info script]] queries.tcl]

# Buffers whose output reaches no pin at all. Spare buffers are left open on purpose and go by their name.
proc unloaded_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      lappend found $inst
    }
  }
  return $found
}

# Nets touched by the change, whose wires are redone.
set touched_nets {}
proc touch { net } {
  global touched_nets
  if { [lsearch -exact $touched_nets $net] < 0 } {
    lappend touched_nets $net
  }
}

# CELLS NOT DRIVING ANYTHING
# The base top's floorplan takes out the nets of partition outputs that nothing reads, so no repair buffer
# without a load is left on them. One found here means the base is not the one that the change was planned on.
set unloaded [unloaded_buffers]
puts $report "unloaded buffers: [llength $unloaded]"
if { [llength $unloaded] > 0 } {
  utl::error FLW 972 "[llength $unloaded] buffers drive nothing, such as [plain_name [lindex $unloaded 0]]."
}

# NEW CELLS
# Each new cell is named after its function. Its placement target is set once its neighbours are placed.
set added {}
proc add_cell { master name pins } {
  global added
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    # The designed clock tree marks its nets untouchable for the repairs. The new register joins a leaf net
    # on purpose, so the mark is lifted for the connection and put back.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    touch $net
  }
  lappend added $inst
  return $inst
}

proc add_gate { master name pins } {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_output]
  set gate [add_cell $master $name [concat $pins [list Y $output]]]
  return $output
}

# Moves a register's data input onto a new net, and returns the net that it leaves.
proc take_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  return $old
}

# WRITE AND READ DECODE
# The configuration unit decodes the word of the input port register: a register write (operation 1) to
# address 0x06 in a header, that is with packet_state at EXPECT_HEADER (both bits 0). The gates take the
# complements that the registers give.
set address_high [add_gate AND4x1_ASAP7_75t_R eco_freeze_address_high [list \
  A [complement u_input_port.word_data\[55\]] B [complement u_input_port.word_data\[54\]] \
  C [complement u_input_port.word_data\[53\]] D [complement u_input_port.word_data\[52\]]]]
set address_ones [add_gate NOR2x1_ASAP7_75t_R eco_freeze_address_ones [list \
  A [complement u_input_port.word_data\[50\]] B [complement u_input_port.word_data\[49\]]]]
set address_match [add_gate AND4x1_ASAP7_75t_R eco_freeze_address_match [list \
  A $address_high B [complement u_input_port.word_data\[51\]] C [complement u_input_port.word_data\[48\]] \
  D $address_ones]]

set operation_high [add_gate AND3x1_ASAP7_75t_R eco_freeze_operation_high [list \
  A [complement u_input_port.word_data\[63\]] B [complement u_input_port.word_data\[62\]] \
  C [complement u_input_port.word_data\[61\]]]]
set operation_low [add_gate INVx1_ASAP7_75t_R eco_freeze_operation_low [list \
  A [complement u_input_port.word_data\[60\]]]]
set configuration_word [add_gate NOR2x1_ASAP7_75t_R eco_freeze_configuration_word [list \
  A [complement u_input_port.word_valid] B [complement u_input_port.word_kind]]]
set header [add_gate AND2x2_ASAP7_75t_R eco_freeze_header [list \
  A [complement u_config_unit.packet_state\[0\]] B [complement u_config_unit.packet_state\[1\]]]]
set write [add_gate AND5x1_ASAP7_75t_R eco_freeze_write [list \
  A $address_match B $operation_high C $operation_low D $configuration_word E $header]]
set keep [add_gate INVx1_ASAP7_75t_R eco_freeze_keep [list A $write]]

# FREEZE REGISTER
# The register joins its sibling configuration registers, on DELAY's clock leaf and scan enable. It is
# named as synthesis names it in the patched top, so that the equivalence checks pair it with the RTL.
set sibling [register u_config_unit.delay\[0\]]
set freeze_complement [odb::dbNet_create $block eco_freeze_register]
set freeze [add_cell SDFHx1_ASAP7_75t_L {u_config_unit.freeze$_SDFF_PP0_} [list \
  CLK [pin_net $sibling CLK] SE [pin_net $sibling SE] QN $freeze_complement]]

# Complement of the next value: value bit 0 on a write, else the register.
set next_complement [add_gate AO22x1_ASAP7_75t_R eco_freeze_next_complement [list \
  A1 $write A2 [complement u_input_port.word_data\[0\]] B1 $keep B2 $freeze_complement]]
set next [add_gate INVx1_ASAP7_75t_R eco_freeze_next [list A $next_complement]]

# The synchronous reset comes from the top's reset register through its buffer tree. The freeze register
# takes the copy of that tree nearest to its sibling, in whichever polarity that copy has.
set reset_register [register u_reset_pipeline.top_rst_n]
set reset_nets [list [list [pin_net $reset_register QN] 1]]
set reset_choice {}
set reset_distance {}
for { set index 0 } { $index < [llength $reset_nets] } { incr index } {
  lassign [lindex $reset_nets $index] net active_high
  set source [driver $net]
  set span [distance [center [$source getInst]] [center $sibling]]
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
if { $reset_active_high } {
  set freeze_data [add_gate NOR2x1_ASAP7_75t_R eco_freeze_data [list A $reset_net B $next_complement]]
} else {
  set freeze_data [add_gate AND2x2_ASAP7_75t_R eco_freeze_data [list A $reset_net B $next]]
}
[$freeze findITerm D] connect $freeze_data
puts $report "reset copy: [$reset_net getName], active [expr { $reset_active_high ? "high" : "low" }],\
  [expr { $reset_distance / 1000.0 }] um from the sibling register"

# SCAN CHAIN
# The register goes into the sibling's chain, right after it and any hold buffers behind it.
set chain_net [pin_net $sibling QN]
set successor "NULL"
while { $successor eq "NULL" } {
  set next_net "NULL"
  foreach iterm [$chain_net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set successor [$iterm getInst]
    } elseif { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set next_net [pin_net [$iterm getInst] Y]
    }
  }
  if { $successor eq "NULL" } {
    if { $next_net eq "NULL" } {
      utl::error FLW 973 "No scan input follows [plain_name $sibling]."
    }
    set chain_net $next_net
  }
}
[$freeze findITerm SI] connect $chain_net
take_input $successor SI $freeze_complement
touch $chain_net
puts $report "scan chain: [plain_name $sibling] -> [plain_name $freeze] -> [plain_name $successor]"

# PASS START
# A frozen bin 0 must find its due half overdue instead, so both flags of each half take the next FREEZE.
foreach half {0 1} {
  set due [register u_pass_scheduler.due\[$half\]]
  set overdue [register u_pass_scheduler.overdue\[$half\]]
  set due_data [add_gate AND2x2_ASAP7_75t_R eco_freeze_due_$half [list B $next_complement]]
  set overdue_data [add_gate AO21x1_ASAP7_75t_R eco_freeze_overdue_$half [list A2 $next]]
  set due_next [take_input $due D $due_data]
  set overdue_next [take_input $overdue D $overdue_data]
  [[lindex $added end-1] findITerm A] connect $due_next
  [[lindex $added end] findITerm A1] connect $due_next
  [[lindex $added end] findITerm B] connect $overdue_next
}

# READ-BACK
# Address 0x06 read 0 before, so FREEZE is ORed into bit 0 of the response's first stage.
set freeze_value [add_gate INVx1_ASAP7_75t_R eco_freeze_value [list A $freeze_complement]]
set response [register u_config_unit.response_stage\[1\]\[0\]]
set response_data [add_gate AO21x1_ASAP7_75t_R eco_freeze_read [list A1 $address_match A2 $freeze_value]]
set read_value [take_input $response D $response_data]
[[lindex $added end] findITerm B] connect $read_value

# PLACEMENT
# Every existing cell is locked, so the legalizer moves only the new cells into free sites. The filler
# cells are taken out first and put back afterwards wherever no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0 } {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$inst getLocation] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
remove_fillers

set existing {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend existing $inst
  }
}

# A new cell aims at the middle of the cells that it connects, counting the new ones placed before it. The
# register aims at its sibling.
foreach inst $added {
  if { $inst eq $freeze } {
    set target [center $sibling]
  } else {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [$neighbour isPlaced] } {
          lappend points [center $neighbour]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    set target [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
  }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $existing {
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  set location [$inst getLocation]
  puts $report [format "placed %-36s %-22s at %7.3f %7.3f" [plain_name $inst] [[$inst getMaster] getName] \
    [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]]
}

# FILLERS BACK
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set replaced {}
foreach filler $fillers {
  lassign $filler name master orient location box
  set overlap 0
  foreach other $boxes {
    if { [lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2]
      && [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3] } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts $report "fillers under new cells: [llength $replaced]"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

# ROUTING
# Only the touched nets lose their wires. The global router routes them around the rest, and the detailed
# router then finishes them and repairs what they break.
foreach net $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets touched: [llength $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
global_connect

# TIMING OF THE CHANGE
# The touched endpoints are timed on extracted wires at both corners, and the stage fails on any miss there
# or on any slew, capacitance or fanout violation, rather than repairing cells that the change did not touch.
# The timer sees the extracted wires only once they are written and read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_REPORT)].spef
read_spef [file rootname $::env(ECO_REPORT)].spef
set_propagated_clock [all_clocks]
set endpoints {}
foreach inst $added {
  foreach pin {D SI} {
    if { [$inst findITerm $pin] ne "NULL" } {
      lappend endpoints [get_pins [plain_name $inst]/$pin]
    }
  }
}
foreach name [list [plain_name $successor]/SI u_pass_scheduler.due\[*\]*/D u_pass_scheduler.overdue\[*\]*/D \
    u_config_unit.response_stage\[1\]\[0\]*/D] {
  lappend endpoints [get_pins $name]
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
puts $report $electrical
close $report
if { $misses > 0 || [string match *VIOLATED* $electrical] } {
  utl::error FLW 974 "The change misses timing at $misses endpoints or breaks an electrical limit, see $::env(ECO_REPORT)."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
