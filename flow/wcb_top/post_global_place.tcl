# ============================================================================
# post_global_place.tcl  Placement regions lifted, scan chains stitched
# ============================================================================

# The regions of the strip and the ports serve global placement only; the
# mid-column stage's stays.
set block [ord::get_db_block]
set lifted 0
foreach region [$block getRegions] {
  if {[$region getName] eq "column_stage"} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr lifted
}
if {$lifted != 9} {
  utl::error FLW 931 "expected the regions of the strip and the eight ports, found $lifted"
}

source $::env(TOP_FLOW)/scan_stitch.tcl
