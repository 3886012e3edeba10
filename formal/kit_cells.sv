// ============================================================================
// kit_cells.sv : cycle models of the kit's NAND2 and clock gate
// ============================================================================

module NAND2x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A && B);

endmodule

// The latch holds ENA | SE through the high phase, so in a model that steps
// once for each rising edge the gate passes exactly the edges of the cycles
// in which ENA | SE is high. GCLK therefore carries that level, and the proof
// scripts turn every flop clocked by it into an enable flop.
module ICGx1_ASAP7_75t_L (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CLK,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = ENA || SE;

endmodule
