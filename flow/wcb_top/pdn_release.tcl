# ============================================================================
# pdn_release.tcl  Obstructions of the grid step taken off again
# ============================================================================

foreach obstruction $::slice_m6_obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 903 "[llength $::slice_m6_obstructions] slice M6 obstructions released"
