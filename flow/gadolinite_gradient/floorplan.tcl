source $::env(PROJECT_DIR)/flow/common/plan.tcl

# GRADIENT SIZE
# The gradient fills the height of the south band, so its width follows from its area. That sized the core at
# RTL freeze, and the frozen core is kept since.
set area [plan::design_area]
set core_area [expr { $area / $plan::utilization }]
set core_height [expr { [plan::band_height] - 2 * $plan::margin }]
set core_width [expr { $core_area / $core_height }]
utl::info FLW 913 [format "Gradient cells and macros %.0f um2, core %.0f um2 at %.0f%%." \
  $area $core_area [expr { 100 * $plan::utilization }]]

# The two error-buffer macros and their channel must leave room for the logic west of them.
lassign [plan::master_size fakeram_256x128] macro_width macro_height
set macro_pair [expr { 2 * $macro_width + $plan::pair_channel }]
if { $core_width < $macro_pair + 20 } {
  utl::warn FLW 914 "Gradient core of $core_width um leaves under 20 um west of its macros."
}

plan::frozen_partition_area gadolinite_gradient $area
