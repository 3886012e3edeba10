// ============================================================================
// reset_facts.sv : bank parts that the walk miter relies on in reset
// ============================================================================

module reset_facts
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::ENTRY_BITS,
         sfe_pkg::BUCKET_BITS;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_enable,
  input  logic                   scan_en,
  input  logic [BUCKET_BITS-1:0] lookup_bucket,
  input  logic [BUCKET_BITS-1:0] append_bucket,
  input  logic [BUCKET_BITS-1:0] walk_bucket,
  input  logic                   walk_set_head,
  input  logic                   walk_clear,
  input  logic                   walk_set_tail,
  input  logic [ENTRY_BITS-1:0]  walk_head,
  input  logic [ENTRY_BITS-1:0]  walk_tail,
  input  logic                   append_set_first,
  input  logic                   append_set_tail,
  input  logic [ENTRY_BITS-1:0]  append_entry,
  input  logic                   in_valid,
  input  logic [ADDR_BITS-1:1]   in_address,
  input  logic [VALUE_BITS-1:0]  in_value,
  input  logic [SEQ_BITS-1:0]    in_sequence,
  input  logic                   in_chain,
  input  logic [ENTRY_BITS-1:0]  in_head,
  input  logic                   take
);

  logic                   gated_clock;
  logic                   lookup_valid;
  logic [ENTRY_BITS-1:0]  lookup_head;
  logic                   append_valid;
  logic [ENTRY_BITS-1:0]  append_tail;
  logic [ENTRY_BITS-1:0]  walk_last;
  logic                   stored;
  logic [BUCKET_BITS-1:0] stored_bucket;
  logic                   stored_chain;
  logic [ENTRY_BITS-1:0]  stored_head;
  logic [ADDR_BITS-1:1]   out_address;
  logic [BUCKET_BITS-1:0] out_bucket;
  logic [VALUE_BITS-1:0]  out_value;
  logic [SEQ_BITS-1:0]    out_sequence;
  logic                   first_cycle  = 1'b1;
  logic                   reset_before = 1'b0;

  sfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  sfe_bank_bucket_table u_bucket_table (
    .clk              (gated_clock),
    .rst_n            (rst_n),
    .lookup_bucket    (lookup_bucket),
    .lookup_valid     (lookup_valid),
    .lookup_head      (lookup_head),
    .append_bucket    (append_bucket),
    .append_valid     (append_valid),
    .append_tail      (append_tail),
    .walk_bucket      (walk_bucket),
    .walk_last        (walk_last),
    .walk_set_head    (walk_set_head),
    .walk_clear       (walk_clear),
    .walk_set_tail    (walk_set_tail),
    .walk_head        (walk_head),
    .walk_tail        (walk_tail),
    .append_set_first (append_set_first),
    .append_set_tail  (append_set_tail),
    .append_entry     (append_entry)
  );

  sfe_bank_release_queue u_release_queue (
    .clk              (gated_clock),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_address       (in_address),
    .in_bucket        (lookup_bucket),
    .in_value         (in_value),
    .in_sequence      (in_sequence),
    .in_chain         (in_chain),
    .in_head          (in_head),
    .walk_bucket      (walk_bucket),
    .walk_set_head    (walk_set_head),
    .walk_clear       (walk_clear),
    .walk_head        (walk_head),
    .append_bucket    (append_bucket),
    .append_set_first (append_set_first),
    .append_entry     (append_entry),
    .take             (take),
    .stored           (stored),
    .stored_bucket    (stored_bucket),
    .stored_chain     (stored_chain),
    .stored_head      (stored_head),
    .out_address      (out_address),
    .out_bucket       (out_bucket),
    .out_value        (out_value),
    .out_sequence     (out_sequence)
  );

  always_ff @(posedge clk) begin
    first_cycle  <= 1'b0;
    reset_before <= !rst_n;
  end

  // The gate is open in reset, so every reset cycle clocks the bank, and
  // after a reset edge no chain is valid and the release queue is empty
  always_comb begin
    if (!rst_n) begin
      assert (gated_clock);
    end
    if (!first_cycle && reset_before) begin
      assert (!lookup_valid);
      assert (!stored);
    end
  end

endmodule
