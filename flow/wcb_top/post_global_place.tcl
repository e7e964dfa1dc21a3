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

# Port buffers beside their pins
# Global placement pulls a port's buffer towards the far end of its net,
# so the buffers of the south scan ports of the northern slices stood up to
# 700 um from their pins, and an output buffer then drove that wire to the
# pin over its load limit (run top-6dd6d19). Each buffer that stands more
# than a channel's width from its pin moves to the pin, and repair after
# placement buffers the net inside.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core      [$block getCoreArea]
set far       [ord::microns_to_dbu 12.0]
set moved     0
set farthest  0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set terminals [$net getITerms]
  if {[llength $terminals] != 1} {
    continue
  }
  set buffer [[lindex $terminals 0] getInst]
  if {![string match {BUF*} [[$buffer getMaster] getName]]
      || ![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
    continue
  }
  lassign [box_centre [$port getBBox]] pin_x pin_y
  lassign [box_centre [$buffer getBBox]] cell_x cell_y
  set distance [expr {abs($pin_x - $cell_x) + abs($pin_y - $cell_y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance <= $far} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 945 [format "%d port buffers moved to their pins, the farthest was %.1f um away" \
  $moved [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

source $::env(TOP_FLOW)/reset_trunk.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
