// ============================================================================
// sfe_bank_rrb.sv : recent-release buffer and park check
// ============================================================================

module sfe_bank_rrb
  import sfe_pkg::*;
#(
  localparam int SLOTS = 2 * WAIT_PORTS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Release of the previous cycle
  input  logic                  release_fresh,
  input  logic [ADDR_BITS-1:1]  release_address,
  input  logic [VALUE_BITS-1:0] release_value,
  input  logic [SEQ_BITS-1:0]   release_sequence,
  input  logic [$clog2(RRB_DEPTH)-1:0] next_index,

  // Park under check
  input  logic                  check_go,
  input  logic [ADDR_BITS-1:0]  check_address,
  input  logic [VALUE_BITS-1:0] check_value,
  input  logic [2:0]            check_predicate,
  input  logic                  check_size,
  input  logic [SEQ_BITS-1:0]   check_stamp,
  input  logic [SLOTS-1:0]      check_slot,
  input  logic                  check_release_equal,
  input  logic                  check_release_satisfied,

  // Result, one cycle later
  output logic                  result_valid,
  output logic [SLOTS-1:0]      result_slot,
  output logic                  result_hit,
  output logic                  result_seen
);

  localparam int INDEX_BITS = $clog2(RRB_DEPTH);

  logic [RRB_DEPTH-1:0]  valid;
  logic [ADDR_BITS-1:1]  address [RRB_DEPTH];
  logic [VALUE_BITS-1:0] value [RRB_DEPTH];
  logic [RRB_DEPTH-1:0]  sequence_high;

  logic [RRB_DEPTH-1:0]  visible;
  logic [RRB_DEPTH-1:0]  equal;
  logic [RRB_DEPTH-1:0]  after;
  logic [RRB_DEPTH-1:0]  satisfied;
  logic [SEQ_BITS-1:0]   release_offset;
  logic                  release_after;
  logic                  after_hit;
  logic                  after_seen;

  logic                  after_hit_held;
  logic                  release_before_held;
  logic                  release_satisfied_held;
  logic [RRB_DEPTH-1:0]  before_held;
  logic [RRB_DEPTH-1:0]  satisfied_held;
  logic [INDEX_BITS-1:0] youngest_held;
  logic [INDEX_BITS:0]   rotate;
  logic [RRB_DEPTH-1:0]  rotated_before;
  logic [RRB_DEPTH-1:0]  rotated_satisfied;
  logic                  younger_seen;
  logic                  youngest_satisfied;

  // Write
  // Entry index is the low bits of the release sequence number, so the buffer holds the last
  // sixteen releases in order, and only the top sequence bit is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (release_fresh) begin
      valid[release_sequence[INDEX_BITS-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_fresh) begin
      address[release_sequence[INDEX_BITS-1:0]]       <= release_address;
      value[release_sequence[INDEX_BITS-1:0]]         <= release_value;
      sequence_high[release_sequence[INDEX_BITS-1:0]] <= release_sequence[SEQ_BITS-1];
    end
  end

  // First check cycle
  // The release written at the end of this cycle takes part through the check_release inputs,
  // and the entry it overwrites is left out, so the check sees the buffer as it will be.
  for (genvar i = 0; i < RRB_DEPTH; i++) begin : g_entry
    logic [SEQ_BITS-1:0] offset;

    assign visible[i] = valid[i] && !(release_fresh && release_sequence[INDEX_BITS-1:0] == INDEX_BITS'(i));
    assign equal[i]   = visible[i] && address[i] == check_address[ADDR_BITS-1:1];
    assign offset     = {sequence_high[i], INDEX_BITS'(i)} - check_stamp;
    assign after[i]   = !offset[SEQ_BITS-1];

    sfe_bank_compare u_compare (
      .memory_value  (value[i]),
      .compare_value (check_value),
      .predicate     (check_predicate),
      .size          (check_size),
      .upper_half    (check_address[0]),
      .satisfied     (satisfied[i])
    );
  end

  assign release_offset = release_sequence - check_stamp;
  assign release_after  = !release_offset[SEQ_BITS-1];

  assign after_hit = |(equal & after & satisfied)
                  || (release_fresh && check_release_equal && release_after && check_release_satisfied);

  assign after_seen = |(equal & after)
                   || (release_fresh && check_release_equal && release_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_go;
    end
  end

  always_ff @(posedge clk) begin
    if (check_go) begin
      result_slot            <= check_slot;
      after_hit_held         <= after_hit;
      result_seen            <= after_seen;
      release_before_held    <= release_fresh && check_release_equal && !release_after;
      release_satisfied_held <= check_release_satisfied;
      before_held            <= equal & ~after;
      satisfied_held         <= satisfied;
      youngest_held          <= next_index - INDEX_BITS'(1);
    end
  end

  // Second check cycle
  // Of the entries before the stamp for this address only the youngest counts. The vectors are
  // rotated so that the youngest entry sits at the top, and the released value in the first
  // cycle, being younger than every entry, takes precedence.
  assign rotate            = {1'b0, youngest_held} + (INDEX_BITS + 1)'(1);
  assign rotated_before    = RRB_DEPTH'({before_held, before_held} >> rotate);
  assign rotated_satisfied = RRB_DEPTH'({satisfied_held, satisfied_held} >> rotate);

  always_comb begin
    younger_seen       = 1'b0;
    youngest_satisfied = 1'b0;
    for (int j = RRB_DEPTH - 1; j >= 0; j--) begin
      if (rotated_before[j] && !younger_seen) begin
        youngest_satisfied = rotated_satisfied[j];
      end
      younger_seen = younger_seen || rotated_before[j];
    end
  end

  assign result_hit = after_hit_held || (release_before_held ? release_satisfied_held : youngest_satisfied);

endmodule
