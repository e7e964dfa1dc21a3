# ============================================================================
# model_release_latency_three.py  Release broadcast one cycle short of L_REL
# ============================================================================

RELEASE_LATENCY = 3
