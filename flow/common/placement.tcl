source $::env(PROJECT_DIR)/flow/common/plan.tcl

# REGISTER CHANNELS
# The channel between two facing macros takes their pin registers, and the placer would fill it with
# their logic as well, so that global routing overflows at its mouths. A partial blockage holds each
# channel to half its rows.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
foreach west $macros {
  foreach east $macros {
    set gap [plan::microns [expr { [$east xMin] - [$west xMax] }]]
    set bottom [expr { max([$west yMin], [$east yMin]) }]
    set top [expr { min([$west yMax], [$east yMax]) }]
    if { $gap < 5 || $gap > 30 || $top <= $bottom } {
      continue
    }
    create_blockage -region [list [plan::microns [$west xMax]] [plan::microns $bottom] \
      [plan::microns [$east xMin]] [plan::microns $top]] -max_density 50
  }
}
