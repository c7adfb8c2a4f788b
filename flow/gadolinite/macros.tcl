source $::env(PROJECT_DIR)/flow/common/plan.tcl

set die [[ord::get_db_block] getDieArea]
set width [plan::microns [$die xMax]]
set height [plan::microns [$die yMax]]
set channel $plan::channel
set margin $plan::margin

# SLICES
# West to east in bin order along the north edge. Origins stay on the partitions' track grid.
set slices {}
foreach index {0 1 2 3} {
  set inst [[ord::get_db_block] findInst u_slice$index]
  if { $inst eq "NULL" } {
    utl::error FLW 917 "No partition u_slice$index."
  }
  lappend slices $inst
}
lassign [plan::master_size gadolinite_slice] slice_width slice_height
set slice_y [expr { floor(($height - $margin - $slice_height) / $plan::grid_y) * $plan::grid_y }]
foreach inst $slices index {0 1 2 3} {
  place_macro -macro_name [$inst getName] -location [list [plan::slice_x $index] $slice_y] -orientation R0
}

# GRADIENT
# East end of the south band, under slice 3, with the east strip beside it.
lassign [plan::master_size gadolinite_gradient] gradient_width band_height
set gradient_x [expr { floor(($width - $channel - $gradient_width) / $plan::grid_x) * $plan::grid_x }]
set gradient_y [plan::snap_up $margin $plan::grid_y]
place_macro -macro_name u_gradient -location [list $gradient_x $gradient_y] -orientation R0

# DELAY LINE
# Slots 0 to 7 stand upright in a row halfway up the band, west of the top region's logic, in facing pairs
# that share a register channel. The feed and increments 0 and 1 pass over them on M6.
set macros [plan::macros_of fakeram_256x64]
if { [llength $macros] != 8 } {
  utl::error FLW 918 "Expected 8 delay-line macros, found [llength $macros]."
}
lassign [plan::master_size fakeram_256x64] macro_width macro_height
set facing [plan::snap_up [expr { $macro_width + $plan::pair_channel }] 0.432]
set pair [plan::snap_up [expr { $facing + $macro_width }] 0.432]
set row_x [plan::snap [expr { 3 * $channel }] 0.432]
set row_y [plan::snap [expr { $gradient_y + ($band_height - $macro_height) / 2 }] 0.048]
foreach inst $macros index {0 1 2 3 4 5 6 7} {
  set x [expr { $row_x + ($index / 2) * $pair + ($index % 2) * $facing }]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation [lindex {MY R0} [expr { $index % 2 }]]
}
