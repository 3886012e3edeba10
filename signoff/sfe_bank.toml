# ============================================================================
# sfe_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/sfe_bank.limits.toml"
design  = "designs/sfe_bank.json"

[files]
synth = "build/sfe_bank/1_synth.v"
odb   = "build/sfe_bank/6_final.odb"
gds   = "build/sfe_bank/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sfe_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfe_bank.sdc"]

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
