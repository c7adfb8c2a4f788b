source $::env(PROJECT_DIR)/flow/common/plan.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl

lassign [pins::die] left bottom right top
set width [expr { $right - $left }]
set height [expr { $top - $bottom }]

# WEST EDGE
# About 450 pins, too many for M6 alone at two tracks a pin, so error and feed control take M4 and the
# feed data and increments 0 and 1 take M6. Increments leave at the upper end, toward slices 0 and 1.
pins::spread [pins::ports err_valid err_half err_bin* err_data*] west M4 \
  [expr { $bottom + 2 }] [expr { $bottom + 0.62 * $height }]
pins::spread [pins::ports feed_valid feed_bin* feed_half feed_pair feed_step*] west M4 \
  [expr { $bottom + 0.65 * $height }] [expr { $top - 2 }]
pins::spread [pins::ports feed_data*] west M6 [expr { $bottom + 2 }] [expr { $bottom + 0.30 * $height }]
pins::spread [pins::ports inc0_valid inc0_data*] west M6 \
  [expr { $bottom + 0.32 * $height }] [expr { $bottom + 0.64 * $height }]
pins::spread [pins::ports inc1_valid inc1_data*] west M6 [expr { $bottom + 0.66 * $height }] [expr { $top - 2 }]

# NORTH EDGE
# Increment 2 goes up to slice 2 at the west end and increment 3 to slice 3 at the east end, with clock
# and reset between them. Each scan chain covers a quarter of the gradient and turns back at the south,
# so its two pins sit on M3 over the two halves of its quarter.
pins::spread [pins::ports inc2_valid inc2_data*] north M5 \
  [expr { $left + 0.03 * $width }] [expr { $left + 0.44 * $width }]
pins::spread [pins::ports rst_n scan_en] north M5 [expr { $left + 0.47 * $width }] [expr { $left + 0.49 * $width }]
pins::spread clk north M5 [expr { $left + 0.5 * $width }] [expr { $left + 0.5 * $width }]
pins::spread [pins::ports inc3_valid inc3_data*] north M5 \
  [expr { $left + 0.56 * $width }] [expr { $left + 0.97 * $width }]
foreach chain {0 1 2 3} {
  set quarter [expr { $left + $chain * $width / 4 }]
  pins::spread "scan_in\[$chain\]" north M3 [expr { $quarter + $width / 16 }] [expr { $quarter + $width / 16 }]
  pins::spread "scan_out\[$chain\]" north M3 [expr { $quarter + 3 * $width / 16 }] [expr { $quarter + 3 * $width / 16 }]
}

pins::require_all
