source $::env(PROJECT_DIR)/flow/common/plan.tcl

# SLICE SIZE
# Four slices in a row with five channels, over the channel, the south band and the top's north and south
# margins, must make a die of the plan's aspect. With core width w and core area A, that is a quadratic in w.
# It sized the core at RTL freeze, and the frozen core is kept since.
set area [plan::design_area]
set core_area [expr { $area / $plan::utilization }]
set margin $plan::margin
set channel $plan::channel
set aspect $plan::aspect
set band [plan::band_height]
set linear [expr { 8 * $margin + 5 * $channel - $aspect * (4 * $margin + $channel + $band) }]
set core_width [expr { (-$linear + sqrt($linear * $linear + 16 * $aspect * $core_area)) / 8 }]
set core_height [expr { $core_area / $core_width }]
utl::info FLW 910 [format "Slice cells and macros %.0f um2, core %.0f um2 at %.0f%%, south band %.2f um." \
  $area $core_area [expr { 100 * $plan::utilization }] $band]

# The four coefficient macros and their two register channels must fit across the core.
lassign [plan::master_size fakeram_256x128] macro_width macro_height
set macro_row [expr { 4 * $macro_width + 2 * $plan::pair_channel }]
if { $core_width < $macro_row + 10 } {
  utl::warn FLW 911 "Slice core of $core_width um is narrow for its macro row of $macro_row um."
}

plan::frozen_partition_area gadolinite_slice $area
