source $::env(PROJECT_DIR)/flow/common/plan.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl

lassign [pins::die] left bottom right top
lassign [plan::master_size gadolinite_slice] slice_width slice_height
lassign [plan::master_size gadolinite_gradient] gradient_width band_height
set gradient_x [expr { $right - $plan::channel - $gradient_width }]

# WEST EDGE
# The input stream and reset enter beside the input port registers in the top region. in_ready is next to
# rst_n, because a gate joins them on a port-to-port path.
pins::spread [pins::ports rst_n in_ready in_valid in_kind in_first in_data*] west M4 \
  [expr { $bottom + $plan::margin + 5 }] [expr { $bottom + $plan::margin + $band_height - 5 }]

# EAST EDGE
# The output stream leaves from the east strip at the heights of the slices' result chain.
pins::spread [pins::ports out_valid out_kind out_first out_data*] east M4 \
  [expr { $top - $plan::margin - $slice_height + 5 }] [expr { $top - $plan::margin - 5 }]

# SOUTH EDGE
# Scan enable enters at the east end of the top region, next to the gradient, with the gradient's scan pins
# beside it.
set group_end [expr { $gradient_x - 5 }]
set gradient_scan {}
foreach bit {16 17 18 19} {
  lappend gradient_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
pins::spread [concat $gradient_scan [pins::ports scan_en]] south M5 [expr { $group_end - 12 }] $group_end

# The clock enters halfway between the clock pins of slices 0 and 3, in the middle of their south edges,
# so that the trunk reaches both far slices over the same length.
set clock_x [expr { ([plan::slice_x 0] + [plan::slice_x 3] + $slice_width) / 2 }]
pins::spread clk south M5 $clock_x $clock_x

# The error port register decides its block's half in the same cycle from the pass scheduler's state,
# which sits with the input decode in the west of the band, so the error pins stand east of the delay
# line rather than at the gradient; the station to the gradient carries the long haul.
set error_end [expr { $group_end - 110 }]
pins::spread [pins::ports err_valid err_first err_data*] south M5 [expr { $error_end - 45 }] $error_end

# The scan pins of each slice stand on M7 right under the slice's own, because the chains have no
# station at the top and must cross the band within the port budget.
set slice [[ord::get_db] findMaster gadolinite_slice]
foreach index {0 1 2 3} {
  foreach bit {0 1 2 3} {
    foreach port {scan_in scan_out} {
      set box [[$slice findMTerm "$port\[$bit\]"] getBBox]
      set x [expr { [plan::slice_x $index] + [plan::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      pins::spread "$port\[[expr { 4 * $index + $bit }]\]" south M7 $x $x
    }
  }
}

# The top's own chains turn back at the north, so each has both pins under its quarter of the top region.
set span [expr { $group_end - 50 - $left }]
foreach chain {20 21 22 23} quarter {0 1 2 3} {
  set x [expr { $left + ($quarter + 0.25) * $span / 4 }]
  pins::spread "scan_in\[$chain\]" south M5 $x $x
  set x [expr { $left + ($quarter + 0.75) * $span / 4 }]
  pins::spread "scan_out\[$chain\]" south M5 $x $x
}

pins::require_all
