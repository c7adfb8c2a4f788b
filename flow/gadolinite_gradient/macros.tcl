source $::env(PROJECT_DIR)/flow/common/plan.tcl

# ERROR-BUFFER MACROS
# The two halves stand upright as a facing pair against the east edge, halfway up the band, and share one
# register channel. The logic west of them holds the pin registers and the product unit.
set macros [plan::macros_of fakeram_256x128]
if { [llength $macros] != 2 } {
  utl::error FLW 915 "Expected 2 error-buffer macros, found [llength $macros]."
}
lassign [plan::master_size fakeram_256x128] macro_width macro_height

set core [[ord::get_db_block] getCoreArea]
set core_right [plan::microns [$core xMax]]
set core_bottom [plan::microns [$core yMin]]
set core_top [plan::microns [$core yMax]]

set east [expr { floor(($core_right - $macro_width) / 0.432) * 0.432 }]
set west [expr { $east - [plan::snap_up [expr { $macro_width + $plan::pair_channel }] 0.432] }]
set y [plan::snap [expr { ($core_bottom + $core_top - $macro_height) / 2 }] 0.048]
foreach inst $macros x [list $west $east] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
