# ============================================================================
# sfe.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/sfe.limits.toml", "signoff/sfe.bumps.toml", "signoff/sfe.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/sfe/1_synth.v"
odb   = "build/sfe/6_final.odb"
gds   = "build/sfe/6_final.gds"

# Hardened bank partition, placed eight times
[[macro]]
name = "sfe_bank"
lef  = "build/sfe_bank/views/sfe_bank.lef"
gds  = "build/sfe_bank/6_final.gds"
lib  = { slow = "build/sfe_bank/views/sfe_bank_SS.lib", typical = "build/sfe_bank/views/sfe_bank_TT.lib", fast = "build/sfe_bank/views/sfe_bank_FF.lib" }
report = "build/signoff/sfe_bank/report.json"
