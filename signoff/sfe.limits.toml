# Semaphore and fence wait engine, top level: limits from the specification
kind = "block"
kit  = "asap7"
cells = 24000                          # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                      # the top's share of the 3% static drop per rail; each bank has 1%

[routing]
top_layer        = "M7"                # the top routes on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry power

# Core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# Register port clock, 450 MHz, divided from the core clock and synchronous with it
[[timing.clock]]
name  = ["reg_clk"]
modes = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Wait channels, north edge
[[timing.port]]
name  = ["wait*"]
modes = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Release channels, south edge
[[timing.port]]
name  = ["release*"]
modes = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Wake channels, north edge
[[timing.port]]
name  = ["wake*"]
modes = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Register port and its reset, west edge, on reg_clk
[[timing.port]]
name  = ["reg_*"]
modes = ["func"]
input_ns  = [0.0, 0.780]
output_ns = [0.0, 0.780]

# Core reset and scan pins in functional mode, west edge
[[timing.port]]
name  = ["*"]
modes = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every pin in scan shift
[[timing.port]]
name  = ["*"]
modes = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: two releases accepted per cycle, spread across banks
[[goal]]
figure = "bench_releases_per_cycle"
min    = 2.0

# Release to wake for a waiter at the head of its chain, worst over the runs that print it
[[goal]]
figure = "bench_max_head_wake_cycles"
max    = 11

# Outline at RTL freeze: eight banks at 52% utilization, their channels, the two bands and the west column
# give a die of 993.4 x 148.5 um
[[goal]]
figure = "die_area_um2"
max    = 147520
