# ============================================================================
# post_global_place.tcl  Strip region lifted, scan chains stitched
# ============================================================================

# The strip's region serves global placement only.
set block [ord::get_db_block]
set strip [$block findRegion strip]
if {$strip eq "NULL"} {
  utl::error FLW 921 "the strip's region is missing"
}
foreach group [$strip getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $strip

source $::env(TOP_FLOW)/scan_stitch.tcl
