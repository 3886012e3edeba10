// ============================================================================
// scan_shift_clock_gate.sv : ICG model for the scan shift simulation
// ============================================================================

// Liberty import leaves the ICG cells out, so every ICG of a netlist is
// simulated through this model.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // Low-phase latch
  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
