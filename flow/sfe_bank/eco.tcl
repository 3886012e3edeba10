# ============================================================================
# eco.tcl : settings of the eco stage of sfe_bank
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# Margins of the last repair on the routed level, in ps. Sign-off read
# 9.2 ps less setup and 6.3 ps more hold than the flow on the routed bank
# (run 13), so the setup margin covers that offset.
set eco_setup_margin     12
set eco_hold_margin      3
