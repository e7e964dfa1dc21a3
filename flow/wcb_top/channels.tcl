# ============================================================================
# channels.tcl  Per-slice registers kept in their channels
# ============================================================================

# The hold and slice-end registers of each slice stand in the channel below
# it, and the mid-column stage in the channel between slices 3 and 4, so no
# column net spans more than about 600 um in one cycle. The placer would
# otherwise pull them all to the strip. Each group gets an inclusive region,
# which repeaters and other cells may share.

proc keep_in_channel {name slice patterns} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  set above [[$block findInst u_slice_$slice] getBBox]
  if {$slice > 0} {
    set bottom [[[$block findInst u_slice_[expr {$slice - 1}]] getBBox] yMax]
  } else {
    # Slice 0 gets a channel as tall as the others.
    set next [[$block findInst u_slice_1] getBBox]
    set bottom [expr {[$above yMin] - ([$next yMin] - [$above yMax])}]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$above xMin] [expr {$bottom + $halo}] \
    [$above xMax] [expr {[$above yMin] - $halo}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  foreach pattern $patterns {
    set count 0
    foreach cell [all_registers -cells] {
      if {[string match $pattern [get_full_name $cell]]} {
        $group addInst [sta::sta_to_db_inst $cell]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 903 "no registers match $pattern"
    }
    utl::info FLW 904 "$count registers of $pattern kept below u_slice_$slice"
  }
}

# The mid-column stage shares its channel with slice 4's registers, as
# the legalizer takes only one region for each piece of the core.
for {set slice 0} {$slice < 8} {incr slice} {
  set patterns [list u_port_$slice/*]
  if {$slice == 4} {
    lappend patterns u_column/*
  }
  keep_in_channel channel_$slice $slice $patterns
}
