// ============================================================================
// sfe_round_robin_arbiter.sv : grant passes on after every transfer
// ============================================================================

module sfe_round_robin_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  // One-hot, the requester served first in this cycle
  logic [REQUESTERS-1:0] first_choice;

  // Grant
  // Written as a sum of products over the pointer so that the grant is two or
  // three gates deep, because it sits in the one-cycle loop to the bank pops.
  always_comb begin
    for (int candidate = 0; candidate < REQUESTERS; candidate++) begin
      logic ahead;
      ahead = 1'b0;

      for (int start = 0; start < REQUESTERS; start++) begin
        for (int other = 0; other < REQUESTERS; other++) begin
          if ((other - start + REQUESTERS) % REQUESTERS < (candidate - start + REQUESTERS) % REQUESTERS) begin
            ahead = ahead | (first_choice[start] & request[other]);
          end
        end
      end

      grant[candidate] = enable & request[candidate] & ~ahead;
    end
  end

  // Pointer update
  // After each transfer the requester behind the winner is served first, as in
  // section 3.1 of "An Area-Efficient Router for the Data-Intensive Architecture
  // (DIVA) System", so no requester starves.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_choice <= REQUESTERS'(1);
    end else if (|grant) begin
      first_choice <= {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

endmodule
