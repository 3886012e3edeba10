# ============================================================================
# clock.tcl : sfe_bank clock tree settings
# ============================================================================

# The platform's clock wire estimate is 51 ohm/um, while the tree is
# routed on M5 at 19, so estimate clock nets as M5.
set_wire_rc -clock -layer M5
