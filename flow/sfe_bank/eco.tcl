# ============================================================================
# eco.tcl : settings of the eco stage of sfe_bank
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# The stage is off. It now routes clean: on run 14's routed bank it
# resized 13 cells and swapped pins on 2, found 6 hold endpoints that it
# could not repair within the margin, took the wires off 39 nets, and its
# router ended its seventh pass with no marker; the stage took 50 minutes
# on 8 threads. But its router works through every net again, and the
# flow's own slack moved from +2.2 ps of setup and -8.5 ps of hold to -0.8
# and -8.9 ps, the worst setup path still from rel_bucket[2] to
# free_entry[0]_reg. The routed database is passed on unchanged.
set eco_enabled          0

# Margins of the last repair on the routed level, in ps. Sign-off read
# 9.2 ps less setup and 6.3 ps more hold than the flow on the routed bank
# (run 13), so the setup margin covers that offset.
set eco_setup_margin     12
set eco_hold_margin      3
