# ============================================================================
# channels.tcl  Mid-column stage and synchronizers between slices 3 and 4
# ============================================================================

# The mid-column stage stands in the channel between slices 3 and 4, so no
# column net spans more than about 600 um in one cycle. The placer would
# pull it to the strip, while each slice's own hold and slice-end registers
# follow their connections.
set block [ord::get_db_block]
set below [[$block findInst u_slice_3] getBBox]
set above [[$block findInst u_slice_4] getBBox]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# The legalizer keeps every other cell out of a region, so the region covers
# only the middle of the channel and leaves the rest to repeaters.
set middle [expr {([$above xMin] + [$above xMax]) / 2}]
set half_width [ord::microns_to_dbu 16.2]
set region [odb::dbRegion_create $block column_stage]
odb::dbBox_create $region [expr {$middle - $half_width}] [expr {[$below yMax] + $halo}] \
  [expr {$middle + $half_width}] [expr {[$above yMin] - $halo}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region column_stage]

set count 0
foreach cell [all_registers -cells] {
  if {[string match u_column/* [get_full_name $cell]]} {
    $group addInst [sta::sta_to_db_inst $cell]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 903 "no registers of the mid-column stage u_column"
}
utl::info FLW 904 "$count registers of u_column kept between u_slice_3 and u_slice_4"

# The core reset and BIST synchronizers feed the hold registers of every
# slice port and of the strip in one cycle, so they stand in the middle
# too. In the strip, their outputs took 870 ps to reach slice 7's port.
set count 0
foreach cell [all_registers -cells] {
  if {[regexp {^u_core_reset\.u_(reset|mbist)_sync\.} [get_full_name $cell]]} {
    $group addInst [sta::sta_to_db_inst $cell]
    incr count
  }
}
if {$count != 4} {
  utl::error FLW 905 "expected the four flops of the core reset and BIST synchronizers, found $count"
}
utl::info FLW 906 "$count synchronizer flops of u_core_reset kept between u_slice_3 and u_slice_4"
