source $::env(PROJECT_DIR)/flow/common/plan.tcl

# DIE
# Four slices and five channels across. Up the die, the gradient's band, the channel under the slice row
# and the row, with the partition margin at the north and south so that the rails stay inside the die.
# The top region shares the band with the gradient and needs no area of its own to be set.
lassign [plan::master_size gadolinite_slice] slice_width slice_height
lassign [plan::master_size gadolinite_gradient] gradient_width band_height
set margin $plan::margin
set width [plan::snap_up [expr { 4 * $slice_width + 5 * $plan::channel }] 0.054]
set height [plan::snap_up [expr { $slice_height + $plan::channel + $band_height + 2 * $margin }] 0.27]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $width - $margin }] \
  [expr { $height - $margin }]]
utl::info FLW 916 [format "Die %.3f x %.3f um, %.3f to 1." $width $height [expr { $width / $height }]]

# UNREAD PARTITION OUTPUTS
# Slice 3 ends the spectrum and configuration chains, so its outputs of those chains are read by nothing.
# Their nets are taken out here. Left in, each kept a wire to the pin, and the repair after global routing
# buffered 51 of them into buffers without a load.
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match fakeram* [$master getName]] } continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND} } continue
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr unread
    }
  }
}
utl::info FLW 919 "Took out $unread unread partition output nets."
