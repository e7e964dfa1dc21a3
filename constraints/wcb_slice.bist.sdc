# ============================================================================
# wcb_slice.bist.sdc  Slice constraints in memory BIST
# ============================================================================

# Clock, variation and port budgets as in functional mode
source [file join [file dirname [info script]] wcb_slice.func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST mode holds the functional registers in reset and gives the macros to
# the March engine at the core clock.
set_case_analysis 1 [get_ports mbist_mode]
