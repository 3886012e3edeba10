# ============================================================================
# eco.tcl : settings of the eco stage of sfe
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# Margins of the last repair on the routed level, in ps
set eco_setup_margin     2
set eco_hold_margin      3
