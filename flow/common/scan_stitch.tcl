namespace eval stitch {
  variable row_height 10.0          ;# microns of one pass of a chain across its stripe
  variable buffer_cell BUFx4_ASAP7_75t_L
}

proc stitch::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc stitch::place_beside { inst bterm } {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc stitch::add_buffer { name input output } {
  variable buffer_cell
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Net that feeds the first SI of a chain, behind a buffer at the scan_in pin.
proc stitch::chain_input { chain } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  place_beside [add_buffer "scan_in_buffer_$chain" $port_net $net] $bterm
  return $net
}

# The scan_out pins are tied low in the netlist. The buffer next to the tie cell is moved onto the chain's
# last QN, and the tie cell goes once nothing else uses it.
proc stitch::chain_output { chain net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set last_buffer "NULL"
  set load_net [$bterm getNet]
  while { 1 } {
    set source [driver $load_net]
    if { $source eq "NULL" } {
      utl::error FLW 960 "scan_out\[$chain\] has no driver."
    }
    set inst [$source getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      break
    }
    set last_buffer $inst
    set load_net [[$inst findITerm A] getNet]
  }
  if { ![regexp {^TIE} [[$inst getMaster] getName]] } {
    utl::error FLW 961 "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell."
  }

  if { $last_buffer eq "NULL" } {
    $source disconnect
    place_beside [add_buffer "scan_out_buffer_$chain" $net [$bterm getNet]] $bterm
    odb::dbInst_destroy $inst
    return
  }
  [$last_buffer findITerm A] disconnect
  [$last_buffer findITerm A] connect $net
  if { [llength [$load_net getITerms]] == 1 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $load_net
  }
}

# Orders flops in rows of the given height, each row taken in the other direction from the last.
proc stitch::serpentine { flops row upward } {
  set path {}
  foreach flop $flops {
    lassign $flop inst x y
    set pass [expr { int($y / $row) }]
    if { !$upward } {
      set pass [expr { -$pass }]
    }
    lappend path [list $inst $pass [expr { $pass % 2 ? -$x : $x }]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $path]]
}

# FLOPS BY LOCATION
# Each chain takes a stripe of the die with an equal share of the flops, west to east. It runs away from
# its pins through the west half of the stripe and back through the east half, so that both of its ends
# lie at the edge that carries the scan pins.
set block [ord::get_db_block]
set row [expr { $stitch::row_height * [$block getDbUnitsPerMicron] }]
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# STITCHING
# SCAN_CHAINS names the level's own scan_in and scan_out bits, west to east.
set chains $::env(SCAN_CHAINS)
set chain_count [llength $chains]
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [lindex $chains $index]
  set stripe [lrange $flops [expr { $index * $count / $chain_count }] \
    [expr { ($index + 1) * $count / $chain_count - 1 }]]
  set half [expr { [llength $stripe] / 2 }]
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set from_south [expr { [$pin_box yMin] < ([$die yMin] + [$die yMax]) / 2 }]
  set path [concat [stitch::serpentine [lrange $stripe 0 [expr { $half - 1 }]] $row $from_south] \
    [stitch::serpentine [lrange $stripe $half end] $row [expr { !$from_south }]]]

  set net [stitch::chain_input $chain]
  set link 0
  foreach step $path {
    set inst [lindex $step 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_link_${chain}_$link"]
      [$inst findITerm QN] connect $net
    }
    incr link
  }
  stitch::chain_output $chain $net
  utl::info FLW 962 "Scan chain $chain: [llength $path] flops."
}

global_connect
