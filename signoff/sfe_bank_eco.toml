# ============================================================================
# sfe_bank_eco.toml : sign-off of the bank's wrapped compare revision
# ============================================================================

include = ["signoff/sfe_bank.limits.toml", "signoff/sfe_bank.common.toml"]
design  = "designs/sfe_bank_eco.json"

[files]
synth = "build/eco/sfe_bank/1_synth.v"
odb   = "build/eco/sfe_bank/6_final.odb"
gds   = "build/eco/sfe_bank/6_final.gds"

# The change is made on the base revision's final layout. Ports, pins, the
# outline and the clock tree stay as they are.
[frozen]
start  = "build/sfe_bank/6_final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO on the routed bank; the top, the clock tree and macro placement stay as they are"

# At most 2% of the base revision's 28,288 cells (fill and taps aside) may
# move
[[goal]]
figure = "cells_moved"
max    = 565
