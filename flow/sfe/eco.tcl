# ============================================================================
# eco.tcl : settings of the eco stage of sfe
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# The stage is off. The detailed router in this stage routes every net of
# the level again from the saved guides, not only the nets whose wires were
# taken up: on the routed bank its track assignment and first pass equalled
# the route stage's (run 14). At the top that costs as much as the route
# stage, and its setup misses of some 200 ps lie beyond resizing.
set eco_enabled          0

# Margins of the last repair on the routed level, in ps
set eco_setup_margin     2
set eco_hold_margin      3
