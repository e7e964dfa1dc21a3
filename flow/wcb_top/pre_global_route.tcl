# ============================================================================
# pre_global_route.tcl  Clock trunk layers for global routing
# ============================================================================

# The trunk's stages are balanced on M7 wires. Left to the signal layers,
# the router took its long runs on M5, where they were slower and unequal
# (run signoff-f70d5f8). The register trees' nets, marked as signal nets in
# post_cts.tcl, are taken as clock nets here all the same, so their inner
# nets route on M6 and M7 too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
