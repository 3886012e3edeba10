# Semaphore and fence wait engine, bank partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 48000                          # ceiling: twice the planned 24,000 cells of one bank

[limits]
ir_drop_pct = 1.0                      # the bank's share of the 3% static drop per rail; the top has 2%

[routing]
top_layer        = "M6"                # partitions route on M1 to M6
top_supply_layer = "M6"

# Each SRAM taken as 2 mW. The command adds this to the macro's own Liberty power, so each SRAM counts
# at least 2 mW.
[power]
macro_mw.fakeram7_128x64     = 2.0
macro_mw.fakeregfile_128x64  = 2.0

# Core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 52% utilization gives a die of 113.40 x 86.40 um
[[goal]]
figure = "die_area_um2"
max    = 9798
