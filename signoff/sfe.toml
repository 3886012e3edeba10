# ============================================================================
# sfe.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/sfe.limits.toml", "signoff/sfe.bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/sfe/1_synth.v"
odb   = "build/sfe/6_final.odb"
gds   = "build/sfe/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sfe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfe.sdc"]

# Hardened bank partition, placed eight times
[[macro]]
name = "sfe_bank"
lef  = "build/sfe_bank/views/sfe_bank.lef"
gds  = "build/sfe_bank/6_final.gds"
lib  = { slow = "build/sfe_bank/views/sfe_bank_SS.lib", typical = "build/sfe_bank/views/sfe_bank_TT.lib", fast = "build/sfe_bank/views/sfe_bank_FF.lib" }
report = "build/signoff/sfe_bank/report.json"

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
