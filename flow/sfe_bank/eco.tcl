# ============================================================================
# eco.tcl : settings of the eco stage of sfe_bank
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

# Margins of the last repair on the routed level, in ps. Sign-off read
# 9.2 ps less setup and 6.3 ps more hold than the flow on the routed bank
# (run 13), so the setup margin covers that offset.
set eco_setup_margin     12
set eco_hold_margin      3
