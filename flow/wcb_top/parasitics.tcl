# ============================================================================
# parasitics.tcl  Wire estimates, with the column nets on M7
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The slices block M1 to M5, so the top's nets to them and the core clock
# trunk run north on M7. Its resistance is well below the platform's
# average, which would call for repeaters every few tens of microns.
set_wire_rc -signal -layer M7
set_wire_rc -clock -layer M7

# Extracted, the column nets on M7 carry 0.24 fF/um at the median (0.19
# with the free track each side) against the platform's 0.147, so the
# global route's estimate put the worst strip leg of the mid-column stage at
# -38.5 ps against -75.8 ps at sign-off (run top-42171ee), and its repair
# left the leg alone. The estimates from the global route take the
# extracted figure. The wire values above, which
# placement and the clock tree use, were taken before and stay as they are,
# so that the clock tree and the hold chains after it keep their basis.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.4E-01
