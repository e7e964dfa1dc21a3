# ============================================================================
# wcb_top.bist.sdc  Top constraints in memory BIST mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST mode: test mode off
set_case_analysis 0 [get_ports test_mode]
# BIST mode: scan enable low
set_case_analysis 0 [get_ports scan_en]
# BIST mode: memory BIST on
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] wcb_top.mission.sdc]
