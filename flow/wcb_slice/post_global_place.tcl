# ============================================================================
# post_global_place.tcl  Channel keep-outs lifted, scan chains stitched
# ============================================================================

# The detailed placer takes a partial blockage as a full one, so the channel
# keep-outs serve global placement only. Repair and hold buffers may then
# use the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $::env(SLICE_FLOW)/scan_stitch.tcl
