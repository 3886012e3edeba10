# ============================================================================
# sfe.common.toml : top sign-off settings shared by both revisions
# ============================================================================

# reg_clk is divided from clk outside the block and arrives phase aligned
# (plan section 2), so every crossing between them is a timed synchronous
# path.
related_clocks = [["clk", "reg_clk"]]

[[mode]]
name = "func"
sdc  = ["constraints/sfe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfe.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# In func the scan inputs reach only SI pins, which no flop loads at
# scan_en = 0, and the SDC bounds their paths by the shift period, since
# they are used only in shift; equiv proves that they change no state in
# func.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data, loaded only in shift; equiv proves it changes no state at scan_en = 0"

# The register port answers OKAY to every access (interface section 3)
[[allow]]
what   = "constant_output"
names  = ["reg_bresp", "reg_rresp"]
reason = "AXI4-Lite responses are always OKAY"

# Word addresses ignore byte address bits 1 and 0, and every writable
# register holds one bit in byte lane 0
[[allow]]
what   = "unread_input"
names  = ["reg_awaddr[0]", "reg_awaddr[1]", "reg_araddr[0]", "reg_araddr[1]",
          "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
          "reg_wstrb[1]", "reg_wstrb[2]", "reg_wstrb[3]"]
reason = "word-aligned register port; writable registers are one bit wide in lane 0"

# A release matches on 8-byte words, so field bit 0 (byte address bit 2),
# the size bit 44 and the reserved bits 63:45 are not read (interface
# section 4.2)
[[allow]]
what   = "unread_input"
names  = ["release0_data[0]", "release1_data[0]",
          "release0_data[44]", "release0_data[45]", "release0_data[46]", "release0_data[47]", "release0_data[48]", "release0_data[49]", "release0_data[50]", "release0_data[51]", "release0_data[52]", "release0_data[53]", "release0_data[54]", "release0_data[55]", "release0_data[56]", "release0_data[57]", "release0_data[58]", "release0_data[59]", "release0_data[60]", "release0_data[61]", "release0_data[62]", "release0_data[63]",
          "release1_data[44]", "release1_data[45]", "release1_data[46]", "release1_data[47]", "release1_data[48]", "release1_data[49]", "release1_data[50]", "release1_data[51]", "release1_data[52]", "release1_data[53]", "release1_data[54]", "release1_data[55]", "release1_data[56]", "release1_data[57]", "release1_data[58]", "release1_data[59]", "release1_data[60]", "release1_data[61]", "release1_data[62]", "release1_data[63]"]
reason = "releases match on 8-byte words; size and reserved bits are ignored"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
