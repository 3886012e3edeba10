// ============================================================================
// gated_flops.v : flops on a gated clock as enable flops
// ============================================================================

// In the cycle model the gated clock net carries the gate's enable, so a
// flop on it takes D only in cycles with the gate open. With HOLD defined,
// each mapped flop also asserts that D equals Q whenever the gate is closed,
// or assumes it with HOLD_PROVED defined as well.
(* techmap_celltype = "$dff" *)
module gated_flop (CLK, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dffe #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (1'b1),
    .EN_POLARITY  (1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .EN  (CLK),
    .D   (D),
    .Q   (Q)
  );

`ifdef HOLD
  // Hold check
  wire unchanged = CLK || D == Q;

`ifdef HOLD_PROVED
  \$assume hold_check (
    .A  (unchanged),
    .EN (1'b1)
  );
`else
  \$assert hold_check (
    .A  (unchanged),
    .EN (1'b1)
  );
`endif
`endif

endmodule
