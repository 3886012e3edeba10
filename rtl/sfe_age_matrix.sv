// ============================================================================
// sfe_age_matrix.sv : oldest request in each group
// ============================================================================

module sfe_age_matrix #(
  parameter int ENTRIES    = 8,
  parameter int GROUP_BITS = 3
) (
  input  logic                               clk,
  input  logic [ENTRIES-1:0]                 allocate,
  input  logic [ENTRIES-1:0]                 request,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0] group,
  output logic [ENTRIES-1:0]                 oldest
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(input int lower, input int upper);
    return lower * ENTRIES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // One bit per pair, set while the lower-numbered entry is the older one
  logic [PAIRS-1:0] lower_older;

  // Pair update
  // Entries allocated in one cycle rank by index, so a lower index is older.
  // Pair bits need no reset, because a pair only counts once both of its
  // entries have been allocated.
  always_ff @(posedge clk) begin
    for (int lower = 0; lower < ENTRIES; lower++) begin
      for (int upper = lower + 1; upper < ENTRIES; upper++) begin
        if (allocate[upper]) begin
          lower_older[pair_index(lower, upper)] <= 1'b1;
        end else if (allocate[lower]) begin
          lower_older[pair_index(lower, upper)] <= 1'b0;
        end
      end
    end
  end

  // Oldest requester per group
  always_comb begin
    for (int candidate = 0; candidate < ENTRIES; candidate++) begin
      logic blocked;
      blocked = 1'b0;

      for (int other = 0; other < ENTRIES; other++) begin
        logic other_older;
        if (other < candidate) begin
          other_older = lower_older[pair_index(other, candidate)];
        end else if (other > candidate) begin
          other_older = ~lower_older[pair_index(candidate, other)];
        end else begin
          other_older = 1'b0;
        end
        blocked = blocked | (request[other] & other_older & (group[other] == group[candidate]));
      end

      oldest[candidate] = request[candidate] & ~blocked;
    end
  end

endmodule
