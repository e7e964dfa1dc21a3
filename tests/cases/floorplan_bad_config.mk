# ============================================================================
# floorplan_bad_config.mk  Slice settings with a routing layer too high
# ============================================================================
export MAX_ROUTING_LAYER = M6
export SCAN_CHAIN_MAX    = 400
