# ============================================================================
# sfe_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = ["signoff/sfe_bank.limits.toml", "signoff/sfe_bank.common.toml"]
design  = "designs/sfe_bank.json"

[files]
synth = "build/sfe_bank/1_synth.v"
odb   = "build/sfe_bank/6_final.odb"
gds   = "build/sfe_bank/6_final.gds"
