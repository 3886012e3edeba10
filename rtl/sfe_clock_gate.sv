// ============================================================================
// sfe_clock_gate.sv : integrated clock gate of the kit
// ============================================================================

module sfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_n;
  logic gate_open;

  // Reset holds the gate open through the last gate ahead of ENA. The reset input arrives late
  // from the top and meets the gating check at the root of the tree, so synthesis must not bury
  // it in the enable's OR tree.
  assign enable_n = !enable;

  NAND2x1_ASAP7_75t_L u_reset_open (
    .A (reset_n),
    .B (enable_n),
    .Y (gate_open)
  );

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
