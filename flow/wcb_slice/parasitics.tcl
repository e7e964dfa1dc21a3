# ============================================================================
# parasitics.tcl  Wire estimates, with clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above M5, which carries
# the slice's clock tree.
set_wire_rc -clock -layer M5
