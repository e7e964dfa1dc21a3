# ============================================================================
# pdn.tcl  Top power grid from the cell rails to the bumps
# ============================================================================

source $::env(TOP_BUMPS_TCL)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Slice straps
# ----------------------------------------------------------------------------

# The M7 straps repeat at the pitch of the slices' own M6 straps, read from
# the VDD pin of their abstract.
set slice_master [[ord::get_db] findMaster wcb_slice]
set slice_straps {}
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend slice_straps [ord::dbu_to_microns [$box yMin]]
    }
  }
}
set slice_straps [lsort -real -unique $slice_straps]
if {[llength $slice_straps] < 2} {
  utl::error FLW 901 "wcb_slice has no repeated M6 VDD straps"
}
set slice_pitch [expr {[lindex $slice_straps 1] - [lindex $slice_straps 0]}]

# One M7 pair straddles the column's centre line, so the VDD and VSS
# straps stand alike to the middle of every slice.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set slice_box [[[ord::get_db_block] findInst u_slice_0] getBBox]
set column_middle [ord::dbu_to_microns [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]]
set m7_width 0.544
set m7_offset [expr {fmod($column_middle - $m7_width - $core_x, $slice_pitch)}]
utl::info FLW 902 [format "M7 pairs every %.3f um from %.3f um" $slice_pitch $m7_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strip, channel and column straps
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole column
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $slice_pitch \
  -offset $m7_offset -starts_with POWER

# M8 and M9: wide pairs under each pad, mesh pairs between the pads
foreach stripe $m8_stripes {
  lassign $stripe offset width pitch pairs
  add_pdn_stripe -grid top -layer M8 -width $width -spacing $strap_spacing \
    -pitch $pitch -offset $offset -number_of_straps $pairs -starts_with POWER
}
foreach stripe $m9_stripes {
  lassign $stripe offset width pitch pairs
  add_pdn_stripe -grid top -layer M9 -width $width -spacing $strap_spacing \
    -pitch $pitch -offset $offset -number_of_straps $pairs -starts_with POWER
}

# Vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so the cuts
# are spread to the deck's pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The top's M7 straps land on the slices' M6 supply pins.
define_pdn_grid -name slices -macro -cells wcb_slice -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Core straps kept off the slices
# ----------------------------------------------------------------------------

# The slice abstract leaves M6 open between its own straps for the top's
# signals, so the core grid's M6 straps are kept off the slices by
# obstructions that stand only while pdngen runs (pdn_release.tcl).
set ::slice_m6_obstructions {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "wcb_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend ::slice_m6_obstructions [odb::dbObstruction_create [ord::get_db_block] $m6 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
