# ============================================================================
# wcb_top.func.sdc  Top constraints in functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test mode off
set_case_analysis 0 [get_ports test_mode]

# The implementation flow sets TOP_ALL_MODES, so that one run also times the
# scan enable and BIST paths and repairs their hold.
if {![info exists ::env(TOP_ALL_MODES)]} {
  # Functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: memory BIST off
  set_case_analysis 0 [get_ports mbist_mode]
}

source constraints/wcb_top.mission.sdc
