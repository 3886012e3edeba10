# ============================================================================
# sfe_bank.common.toml : bank sign-off settings shared by both revisions
# ============================================================================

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

# Each SRAM counts at 2 mW, whatever its activity
[power]
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# The park bus is 72 bits wide in both beats (plan section 5). Beat 0 ends
# with the 2-bit channel at bit 65 and beat 1 with the 5-bit stamp at bit
# 68, so bits 69 to 71 carry nothing in either beat and the bank reads none
# of them.
[[allow]]
what   = "unread_input"
names  = ["park_data[69]", "park_data[70]", "park_data[71]"]
reason = "bits 69 to 71 of the 72-bit park bus are unused in both beats"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ============================================================================
# Port budgets: the specification's split between the top and the bank
# ============================================================================

# Park and release buses: 0.35 T in the top's band, 0.48 T here
[[timing.port]]
name     = ["park_valid", "park_data*", "rel_*"]
modes    = ["func"]
input_ns = [0.0, 0.578]

# Collector loop: wake_pop leaves 0.17 T to the head register and holds
# 0.06 T in the top
[[timing.port]]
name     = ["wake_pop"]
modes    = ["func"]
input_ns = [0.067, 0.922]

# Collector loop: the wake head leaves the bank within 0.17 T
[[timing.port]]
name      = ["wake_valid", "wake_queue*"]
modes     = ["func"]
output_ns = [0.0, 0.922]

# Registered outputs toward the top's band
[[timing.port]]
name      = ["park_credit*", "rel_credit", "stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.800]

# Reset and scan, shared evenly with the top
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The top holds wake_pop for 67 ps in shift too, since its path is the one
# of func, and the wake head's data pins stay timed in shift
[[timing.port]]
name     = ["wake_pop"]
modes    = ["shift"]
input_ns = [0.067, 3.0]

# Every pin in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of the top's band cells
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
