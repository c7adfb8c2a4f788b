source $::env(PROJECT_DIR)/flow/common/plan.tcl

# COEFFICIENT MACROS
# The macros of filter partitions 0 to 3 stand west to east along the north edge in two facing pairs, so
# that each pair shares one register channel and the lanes below reach both channels. Positions step by
# the M4 pitch up the die, to keep the macro pins on tracks, and by 0.432 um across, a multiple of the site
# and of the M5 pitch.
set macros [plan::macros_of fakeram_256x128]
if { [llength $macros] != 4 } {
  utl::error FLW 912 "Expected 4 coefficient macros, found [llength $macros]."
}
lassign [plan::master_size fakeram_256x128] macro_width macro_height

set core [[ord::get_db_block] getCoreArea]
set core_left [plan::microns [$core xMin]]
set core_right [plan::microns [$core xMax]]
set core_top [plan::microns [$core yMax]]
set pair_width [expr { 2 * $macro_width + $plan::pair_channel }]
set strip [expr { ($core_right - $core_left - 2 * $pair_width) / 2 }]

set y [expr { floor(($core_top - $macro_height) / 0.048) * 0.048 }]
set offsets [list 0 [expr { $macro_width + $plan::pair_channel }] $pair_width \
  [expr { $pair_width + $macro_width + $plan::pair_channel }]]
set base [plan::snap [expr { $core_left + $strip }] 0.432]
foreach inst $macros offset $offsets orientation {MY R0 MY R0} {
  set x [expr { $base + [plan::snap_up $offset 0.432] }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
