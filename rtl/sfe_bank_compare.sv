// ============================================================================
// sfe_bank_compare.sv : wait predicate against a memory value
// ============================================================================

module sfe_bank_compare
  import sfe_pkg::*;
(
  input  logic [VALUE_BITS-1:0] memory_value,
  input  logic [VALUE_BITS-1:0] compare_value,
  input  logic [2:0]            predicate,
  input  logic                  size,
  input  logic                  upper_half,
  output logic                  satisfied
);

  logic [31:0] upper_operand;
  logic        low_equal;
  logic        low_greater;
  logic        high_equal;
  logic        high_greater;
  logic        equal;
  logic        greater;

  // Halves
  // The upper memory word meets the lower compare word for a 32-bit wait on the upper half, so
  // the selection sits on the compare side, which the buffer check shares across its entries.
  assign upper_operand = size ? compare_value[63:32] : compare_value[31:0];

  assign low_equal    = memory_value[31:0] == compare_value[31:0];
  assign low_greater  = memory_value[31:0] > compare_value[31:0];
  assign high_equal   = memory_value[63:32] == upper_operand;
  assign high_greater = memory_value[63:32] > upper_operand;

  always_comb begin
    if (size) begin
      equal   = high_equal && low_equal;
      greater = high_greater || (high_equal && low_greater);
    end else if (upper_half) begin
      equal   = high_equal;
      greater = high_greater;
    end else begin
      equal   = low_equal;
      greater = low_greater;
    end
  end

  // Predicate
  always_comb begin
    case (predicate)
      PRED_EQ: satisfied = equal;
      PRED_NE: satisfied = !equal;
      PRED_GT: satisfied = greater;
      PRED_GE: satisfied = greater || equal;
      PRED_LT: satisfied = !greater && !equal;
      PRED_LE: satisfied = !greater;
      default: satisfied = 1'b0;
    endcase
  end

endmodule
