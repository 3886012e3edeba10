// ============================================================================
// sfe_reset_scan_entry.sv : core reset pipelines and scan port distribution
// ============================================================================

module sfe_reset_scan_entry
  import sfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  output logic                      core_reset_n,
  output logic [BANKS-1:0]          bank_reset_n,
  output logic                      core_ready,
  output logic                      core_reads_open,
  output logic                      port_enable,
  output logic                      port_open_north,
  output logic                      port_open_south,

  // Bits 35:32 feed the top's own chains, which are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*BANKS+3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*BANKS+3:0]        scan_out,
  output logic [BANKS-1:0][3:0]     bank_scan_in,
  input  logic [BANKS-1:0][3:0]     bank_scan_out
);

  logic reset_stage;

  // Reset pipelines
  // Each bank gets its own final register, so that the bank sees its reset
  // from a flop one cycle ahead of its own use and the flow can place that
  // flop towards the bank. Synthesis keeps these equal registers apart.
  always_ff @(posedge clk) begin
    reset_stage  <= rst_n;
    core_reset_n <= reset_stage;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    always_ff @(posedge clk) begin
      bank_reset_n[bank] <= reset_stage;
    end
  end

  // core_ready rises one cycle after the core reset ends, which leaves room
  // for a bank that registers its reset once more.
  always_ff @(posedge clk) begin
    core_ready <= core_reset_n;
  end

  // Register reads of core state
  // A read returns 0 from the first edge after rst_n is sampled low, as the ports close, until
  // the pipelined reset has cleared the core's registers two edges later.
  always_ff @(posedge clk) begin
    core_reads_open <= rst_n && reset_stage;
  end

  // Port gating
  // No port may accept from the first clock edge of a reset on. The port
  // flops hold only the core_ready term, and their outputs are gated with
  // rst_n registered once, which gives the same port behaviour. The two
  // gating flops are placed halfway between the reset pin and each band's
  // ports, since rst_n arrives half a period late and the ports lie some
  // 600 um from the pin.
  assign port_enable = core_ready;

  always_ff @(posedge clk) begin
    port_open_north <= rst_n;
    port_open_south <= rst_n;
  end

  // Scan distribution
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_scan_in[bank] = scan_in[4*bank +: 4];
      scan_out[4*bank +: 4] = bank_scan_out[bank];
    end
    scan_out[4*BANKS +: 4] = 4'b0000;
  end

endmodule
