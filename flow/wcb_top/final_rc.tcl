# ============================================================================
# final_rc.tcl  Resistance of M8 and M9 for the final report
# ============================================================================

# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
