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

# Threshold swaps on the routed level, name and new master in pairs. An
# LVT cell has its SLVT twin's outline and pins, so no wire moves. Run 32b's
# sign-off read the port registers of the release router's leaf
# clkbuf_3_2_0_clock_south_registers_tap_clk 56.2 ps ahead of the mean
# port register clock at SS, against 55.55 ps (5% of the period); its leaf
# buffer as LVT moves them 4.7 ps later at SS (1.7 ps at FF), and the worst
# slack at the leaf's registers grows by 4.0 ps for setup at SS and by 1.5
# ps for hold at FF (trial on run 32b's final database with sign-off's SS
# and FF SPEF).
set finish_cell_swaps {clkbuf_3_2_0_clock_south_registers_tap_clk BUFx12f_ASAP7_75t_L}
