# ============================================================================
# eco.tcl : settings of the eco stage of sfe
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# The stage is off. On run 13's routed bank, with the wires of 43 nets
# removed after repair, the detailed router that follows the incremental
# global route reported 329,028 markers at 30% of its first pass, after 8
# minutes, where the full route had 1,600 at that point; it was stopped
# (run 14). The routed database is passed on unchanged until the repaired
# nets can be routed in place.
set eco_enabled          0

# Margins of the last repair on the routed level, in ps
set eco_setup_margin     2
set eco_hold_margin      3
