// ============================================================================
// sfe_skid_control.sv : slot control of a two-entry input buffer
// ============================================================================

module sfe_skid_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_enable,
  input  logic       port_open,
  input  logic       accept_allow,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [1:0] slot_free,
  output logic [1:0] slot_valid,
  output logic [1:0] slot_load,
  output logic [1:0] slot_fresh
);

  logic       push;
  logic       ready_held;
  logic [1:0] slot_valid_next;

  // Slot choice
  assign push = in_valid & in_ready;
  assign slot_load[0] = push & ~slot_valid[0];
  assign slot_load[1] = push & slot_valid[0];

  // Slots emptied in this cycle can be loaded again from the next one
  assign slot_valid_next = slot_load | (slot_valid & ~slot_free);

  // Slot state and registered ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 2'b00;
      slot_fresh <= 2'b00;
      ready_held <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_fresh <= slot_load;
      ready_held <= port_enable & accept_allow & ~(&slot_valid_next);
    end
  end

  assign in_ready = ready_held & port_open;

endmodule
