# ============================================================================
# sfe_eco.toml : sign-off of the top with the wrapped compare banks
# ============================================================================

include  = ["signoff/sfe.limits.toml", "signoff/sfe.bumps.toml", "signoff/sfe.common.toml"]
design   = "designs/sfe_eco.json"
patience = 4

# The top's own layout is the base revision's; its GDS is streamed again
# with the changed bank
[files]
synth = "build/sfe/1_synth.v"
odb   = "build/sfe/6_final.odb"
gds   = "build/eco/sfe/6_final.gds"

# Hardened bank partition of the ECO revision, placed eight times
[[macro]]
name = "sfe_bank"
lef  = "build/eco/sfe_bank/views/sfe_bank.lef"
gds  = "build/eco/sfe_bank/6_final.gds"
lib  = { slow = "build/eco/sfe_bank/views/sfe_bank_SS.lib", typical = "build/eco/sfe_bank/views/sfe_bank_TT.lib", fast = "build/eco/sfe_bank/views/sfe_bank_FF.lib" }
report = "build/signoff/sfe_bank_eco/report.json"

# The top stays exactly as built
[frozen]
start  = "build/sfe/6_final.odb"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the wrapped compare change is made inside the bank partition; the top, its clock tree and the macro placement stay as they are"
