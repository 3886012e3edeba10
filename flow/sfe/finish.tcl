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
# sign-off read four port registers of the release router 55.8 to 56.2 ps
# ahead of the mean port register clock at SS, against 55.55 ps (5% of the
# period): three on the leaf clkbuf_3_2_0_clock_south_registers_tap_clk and
# one on clkbuf_3_3_0_clock_south_registers_tap_clk, whose 16 and 15
# registers are the earliest of the level. Each leaf buffer as LVT moves
# its registers 4.6 to 4.7 ps later at SS (1.6 to 1.7 ps at FF), and the
# worst slack at them grows by 4.0 ps (setup, SS) and 1.5 ps (hold, FF) or
# stays (trials on run 32b's final database with sign-off's SS and FF
# SPEF). The next leaves' earliest registers then lead the mean by 52.2 ps.
set finish_cell_swaps {
  clkbuf_3_2_0_clock_south_registers_tap_clk BUFx12f_ASAP7_75t_L
  clkbuf_3_3_0_clock_south_registers_tap_clk BUFx12f_ASAP7_75t_L
}
