# ============================================================================
# finish.tcl : settings of the finish stage of sfe
# ============================================================================

# Read only by the finish stage, so that a change here redoes the finish
# stage and those after it, and leaves the eco database as it is.

# Endpoints whose hold slack at FF is under this margin (ps) on the eco
# database's extraction take delay cells at their own pin (finish stage,
# hold repair). The eco stage's margin is 8 ps; its routing then moved
# five scan inputs of the release router to -40.1 ps (run 32b), and the
# final extraction of run 31 read within a few ps of sign-off's.
set finish_hold_margin 10
