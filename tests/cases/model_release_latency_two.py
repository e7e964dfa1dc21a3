# ============================================================================
# model_release_latency_two.py  Release broadcast one cycle short of L_REL
# ============================================================================

RELEASE_LATENCY = 2
