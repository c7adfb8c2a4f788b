# REGISTER CHANNELS
# The legalizer counts the fixed taps under the channels' partial blockages as faults, so the blockages,
# which only steer global placement, go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
