// ============================================================================
// sfe_output_buffer.sv : two-entry output buffer with registered outputs
// ============================================================================

module sfe_output_buffer #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             port_open,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             tail_valid;
  logic             valid_held;
  logic             tail_held;
  logic             space_held;
  logic [WIDTH-1:0] tail_data;
  logic             head_keep;
  logic             head_valid_next;
  logic             tail_valid_next;

  // Next occupancy
  // A push only comes while space was set, so a full buffer never sees one.
  assign head_keep = out_valid & ~out_ready;
  assign head_valid_next = head_keep | tail_valid | push;
  assign tail_valid_next = head_keep ? (tail_valid | push) : (tail_valid & push);

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_held <= 1'b0;
      tail_held  <= 1'b0;
      space_held <= 1'b0;
    end else begin
      valid_held <= port_enable & head_valid_next;
      tail_held  <= port_enable & tail_valid_next;
      space_held <= port_enable & ~(head_valid_next & tail_valid_next);
    end
  end

  assign out_valid  = valid_held & port_open;
  assign tail_valid = tail_held & port_open;
  assign space      = space_held & port_open;

  // Data
  always_ff @(posedge clk) begin
    if (!head_keep) begin
      if (tail_valid) begin
        out_data <= tail_data;
      end else if (push) begin
        out_data <= push_data;
      end
    end

    if (push) begin
      tail_data <= push_data;
    end
  end

endmodule
