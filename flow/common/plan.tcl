namespace eval plan {
  # FLOORPLAN TARGETS
  variable utilization 0.56       ;# cells and macros over the core, every partition
  variable aspect 2.5             ;# die width over height
  variable channel 10.0           ;# between partitions, and the strips at the die's west and east ends

  # PARTITION OUTLINE
  variable margin 1.08            ;# die edge to core edge, four rows
  variable band_rows 5.4          ;# rows above and below the upright error-buffer macros

  # The cores that 56% gave at RTL freeze (run P4), which fix the die's outline. Later RTL changes keep them,
  # so the utilization moves instead.
  variable frozen_core
  array set frozen_core {
    gadolinite_slice    {128.466 117.450}
    gadolinite_gradient {80.568 95.040}
  }
  # The placed design must fill 55 to 60% of its core. Repair, the tree and the spares add about 2 points
  # after synthesis (56.0 to 57.8% in the slice of run S2), so the synthesized share must stay within 53 to 58%.
  variable utilization_range {0.53 0.58}

  # A facing pair of macros shares one register channel. Its rows must stay at 14 um or more after the
  # 2 um halos, because shorter rows beside a macro get no tap cell.
  variable pair_channel 18.9

  # PLACEMENT GRID OF A PARTITION AT THE TOP
  # Origins on these steps keep the partition's horizontal and vertical tracks on the top's.
  variable grid_x 0.576
  variable grid_y 0.192
}

proc plan::snap { value step } {
  return [expr { round($value / $step) * $step }]
}

proc plan::snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc plan::microns { dbu_value } {
  return [expr { double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plan::master_area { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# Scan flop that replaces a plain flop, or "" where there is none.
proc plan::scan_twin { name } {
  if { [regexp {^DFF([HL])QN(x[123])_(ASAP7_75t_\w+)$} $name -> edge drive flavour] } {
    return "SDF${edge}${drive}_$flavour"
  }
  return ""
}

# Area of the netlist as it stands after the scan swap.
proc plan::design_area { } {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if { $twin ne "" } {
      set master [$db findMaster $twin]
    }
    set area [expr { $area + [master_area $master] }]
  }
  return $area
}

proc plan::macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command plan::compare_names $found]
}

proc plan::compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc plan::master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 901 "No LEF master $master_name."
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Height of the south band: the gradient's upright error-buffer macros with rows above and below.
proc plan::band_height { } {
  variable band_rows
  variable margin
  lassign [master_size fakeram_256x128] width height
  set core_height [snap_up [expr { $height + 2 * $band_rows }] 0.27]
  return [expr { $core_height + 2 * $margin }]
}

# Keeps a partition's frozen core, and stops when its cells and macros no longer fit the plan's utilization.
proc plan::frozen_partition_area { design area } {
  variable frozen_core
  variable utilization_range
  lassign $frozen_core($design) core_width core_height
  set share [expr { $area / ($core_width * $core_height) }]
  utl::info FLW 903 [format "Frozen core %.3f x %.3f um holds the cells and macros at %.1f%%." $core_width \
    $core_height [expr { 100 * $share }]]
  lassign $utilization_range low high
  if { $share < $low || $share > $high } {
    utl::error FLW 904 [format "The synthesized cells and macros fill %.1f%% of the frozen core, outside %.0f\
      to %.0f%%." [expr { 100 * $share }] [expr { 100 * $low }] [expr { 100 * $high }]]
  }
  set_partition_area $core_width $core_height
}

# Sets DIE_AREA and CORE_AREA for a partition whose core is core_width by core_height.
proc plan::set_partition_area { core_width core_height } {
  variable margin
  set core_width [snap_up $core_width 0.054]
  set core_height [snap_up $core_height 0.27]
  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
  utl::info FLW 902 [format "Die %.3f x %.3f um, core %.3f x %.3f um." $die_width $die_height \
    $core_width $core_height]
}

# West edge of slice index at the top, on the partitions' track grid.
proc plan::slice_x { index } {
  variable channel
  variable grid_x
  lassign [master_size gadolinite_slice] width height
  return [snap [expr { $channel + $index * ($width + $channel) }] $grid_x]
}
