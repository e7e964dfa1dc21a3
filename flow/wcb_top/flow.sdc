# ============================================================================
# flow.sdc  Functional constraints of the top, for the flow's synthesis
# ============================================================================

# The flow reads a copy of this file in its results folder, where the
# mission constraints beside the functional ones are not found, so the
# functional SDC is read from its own place.
source $::env(TOP_SDC_FILE)
