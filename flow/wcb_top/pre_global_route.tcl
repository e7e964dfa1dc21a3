# ============================================================================
# pre_global_route.tcl  Clock trunk layers for global routing
# ============================================================================

# The trunk's stages are balanced on M7 wires. Left to the signal layers,
# the router took its long runs on M5, where they were slower and unequal
# (run signoff-f70d5f8). The register trees' nets, marked as signal nets in
# post_cts.tcl, are taken as clock nets here all the same, so their inner
# nets route on M6 and M7 too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# M6 and M7 carry about 2.5% and 12% of their tracks, so they keep more of
# them than the platform's 25% adjustment leaves. At 0.25, a cluster of 22
# repeaters of the BIST result nets, legalized into the east port-buffer
# column beside slice 0, overflowed M6 by 10 under the supply straps there;
# at 0.1 the same placement routed with none.
set_global_routing_layer_adjustment M6-M7 0.1
