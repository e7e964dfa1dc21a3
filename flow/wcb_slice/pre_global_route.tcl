# ============================================================================
# pre_global_route.tcl  Setup margin of the repair after global route
# ============================================================================

set ::env(SETUP_SLACK_MARGIN) $::env(SLICE_SETUP_MARGIN)
