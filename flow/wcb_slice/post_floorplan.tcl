# ============================================================================
# post_floorplan.tcl  Macro rows, pins, channel keep-outs and scan flops
# ============================================================================

# Macro rows and pins from flow/wcb_slice_floorplan.py
source $::env(SLICE_FLOORPLAN_TCL)

# Channel keep-outs
# The macros block M1 to M4, so a cell in the channel east of a macro reaches
# that macro's west pins only around the whole row. Cells are kept sparse in
# each channel, which is left to the write stage, the pin wiring and the hold
# buffers; the south row's gap stays open for the south pins.
set block [ord::get_db_block]
set boxes {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend boxes [$instance getBBox]
  }
}
foreach box $boxes {
  set west [[$block getCoreArea] xMin]
  foreach other $boxes {
    if {[$other yMin] == [$box yMin] && [$other xMax] <= [$box xMin]} {
      set west [expr {max($west, [$other xMax])}]
    }
  }
  dict set space $box [expr {[$box xMin] - $west}]
}
set channel [tcl::mathfunc::min {*}[dict values $space]]

foreach box $boxes {
  set region [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  create_blockage -region [lmap value $region { ord::dbu_to_microns $value }] \
    -max_density $::env(CHANNEL_DENSITY)
}

source $::env(SLICE_FLOW)/scan_swap.tcl
