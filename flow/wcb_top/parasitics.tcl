# ============================================================================
# parasitics.tcl  Wire estimates, with the column nets on M7
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The slices block M1 to M5, so the top's nets to them and the core clock
# trunk run north on M7. Its resistance is well below the platform's
# average, which would call for repeaters every few tens of microns.
set_wire_rc -signal -layer M7
set_wire_rc -clock -layer M7
