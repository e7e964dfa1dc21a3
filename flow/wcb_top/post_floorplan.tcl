# ============================================================================
# post_floorplan.tcl  Scan flops of the top's own logic
# ============================================================================

# The swap is the slice's, by the same rule: DFFHQNx* to SDFHx*.
source [file join $::env(TOP_FLOW) .. wcb_slice scan_swap.tcl]
