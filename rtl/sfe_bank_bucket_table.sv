// ============================================================================
// sfe_bank_bucket_table.sv : chain head, tail and valid per bucket
// ============================================================================

module sfe_bank_bucket_table
  import sfe_pkg::ENTRY_BITS;
#(
  parameter  int BUCKETS      = sfe_pkg::BUCKETS,
  localparam int BUCKET_WIDTH = $clog2(BUCKETS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Release lookup
  input  logic [BUCKET_WIDTH-1:0] lookup_bucket,
  output logic                    lookup_valid,
  output logic [ENTRY_BITS-1:0]   lookup_head,

  // Append lookup
  input  logic [BUCKET_WIDTH-1:0] append_bucket,
  output logic                    append_valid,
  output logic [ENTRY_BITS-1:0]   append_tail,

  // Walk read and update
  input  logic [BUCKET_WIDTH-1:0] walk_bucket,
  output logic [ENTRY_BITS-1:0]   walk_last,
  input  logic                    walk_set_head,
  input  logic                    walk_clear,
  input  logic                    walk_set_tail,
  input  logic [ENTRY_BITS-1:0]   walk_head,
  input  logic [ENTRY_BITS-1:0]   walk_tail,

  // Append update
  input  logic                    append_set_first,
  input  logic                    append_set_tail,
  input  logic [ENTRY_BITS-1:0]   append_entry
);

  logic [BUCKETS-1:0]    valid;
  logic [ENTRY_BITS-1:0] head [BUCKETS];
  logic [ENTRY_BITS-1:0] tail [BUCKETS];

  // Read ports
  // Only the arriving release is looked up here, with the late bucket on the select lines. The
  // walk reads its tail from the registered bucket.
  assign lookup_valid = valid[lookup_bucket];
  assign lookup_head  = head[lookup_bucket];

  assign walk_last = tail[walk_bucket];

  assign append_valid = valid[append_bucket];
  assign append_tail  = tail[append_bucket];

  // Write ports
  // A walk and an append never update the same bucket in one cycle, because a bucket under
  // a walk takes no append and a bucket under an append takes no release.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (!rst_n) begin
        valid[b] <= 1'b0;
      end else if (walk_clear && walk_bucket == BUCKET_WIDTH'(b)) begin
        valid[b] <= 1'b0;
      end else if (append_set_first && append_bucket == BUCKET_WIDTH'(b)) begin
        valid[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (walk_set_head && walk_bucket == BUCKET_WIDTH'(b)) begin
        head[b] <= walk_head;
      end else if (append_set_first && append_bucket == BUCKET_WIDTH'(b)) begin
        head[b] <= append_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (walk_set_tail && walk_bucket == BUCKET_WIDTH'(b)) begin
        tail[b] <= walk_tail;
      end else if ((append_set_first || append_set_tail) && append_bucket == BUCKET_WIDTH'(b)) begin
        tail[b] <= append_entry;
      end
    end
  end

endmodule
