source $::env(PROJECT_DIR)/flow/common/plan.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl

lassign [pins::die] left bottom right top
set width [expr { $right - $left }]
lassign [plan::master_size fakeram_256x128] macro_width macro_height
set macro_bottom [expr { $top - $plan::margin - $macro_height }]

# SPECTRA AND RESULT CHAINS
# On M6 at the heights of the coefficient macros, so that each feedthrough runs straight over them and each
# east pin meets the next slice's west pin across the channel.
set chains [pins::ports spec_in_valid spec_in_first spec_in_bin* spec_in_update* spec_in_part* \
  spec_in_leak* spec_in_active* spec_in_data* result_in_valid result_in_kind result_in_first result_in_data*]
pins::mirror $chains [string map {_in_ _out_} $chains] M6 [expr { $macro_bottom + 2 }] [expr { $top - 2 }]

# CONFIGURATION CHAIN
# M4 is blocked over the macros, so this chain keeps to the lane rows.
set configuration [pins::ports cfg_in_valid cfg_in_hop* cfg_in_op* cfg_in_part* cfg_in_bin* cfg_in_data*]
pins::mirror $configuration [string map {_in_ _out_} $configuration] M4 \
  [expr { $bottom + 4 }] [expr { $macro_bottom - 4 }]

# SOUTH EDGE
# The increment bus is split around the clock pin at the middle. Each scan chain covers a quarter of the
# slice and turns back at the north, so its two pins sit on M3 under the two halves of its quarter.
set increments [pins::ports inc_valid inc_data*]
set half [expr { [llength $increments] / 2 }]
pins::spread [lrange $increments 0 [expr { $half - 1 }]] south M5 \
  [expr { $left + 0.2 * $width }] [expr { $left + 0.5 * $width - 2 }]
pins::spread [lrange $increments $half end] south M5 \
  [expr { $left + 0.5 * $width + 2 }] [expr { $left + 0.8 * $width }]
pins::spread clk south M5 [expr { $left + 0.5 * $width }] [expr { $left + 0.5 * $width }]
pins::spread [pins::ports rst_n scan_en] south M5 [expr { $left + 0.05 * $width }] [expr { $left + 0.1 * $width }]
foreach chain {0 1 2 3} {
  set quarter [expr { $left + $chain * $width / 4 }]
  pins::spread "scan_in\[$chain\]" south M3 [expr { $quarter + $width / 16 }] [expr { $quarter + $width / 16 }]
  pins::spread "scan_out\[$chain\]" south M3 [expr { $quarter + 3 * $width / 16 }] [expr { $quarter + 3 * $width / 16 }]
}

pins::require_all
