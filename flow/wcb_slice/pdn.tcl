# ============================================================================
# pdn.tcl  Slice power grid with M6 pins for the top
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 straps stand 2.7 um apart, with the first and last half a pitch from
# the core edges. The 18 nm rails have about 46 ohm/um on M2, so the drop
# grows with the square of the distance to a strap. At 10.8 um the virus run
# dropped 1.23% of the supply, against the slice's share of 0.5%. The top
# joins the M6 straps from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's via arrays stand 34 nm apart, and the deck wants 45 between V6
# cuts; the slice keeps that spacing on its own cuts from V2 to V5.
set cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Dense M5 straps over each register file tap its M4 rails. The macro blocks
# M1 to M4 for signals, so the straps cost only M5 tracks there.
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macro_masters [[$instance getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $cut_pitch
