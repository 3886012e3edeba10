// ============================================================================
// sfe_bank_release_queue.sv : four-entry release queue with input bypass
// ============================================================================

module sfe_bank_release_queue
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::ENTRY_BITS;
#(
  parameter  int BUCKETS      = sfe_pkg::BUCKETS,
  localparam int BUCKET_WIDTH = $clog2(BUCKETS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [ADDR_BITS-1:1]    in_address,
  input  logic [BUCKET_WIDTH-1:0] in_bucket,
  input  logic [VALUE_BITS-1:0]   in_value,
  input  logic [SEQ_BITS-1:0]     in_sequence,
  input  logic                    in_chain,
  input  logic [ENTRY_BITS-1:0]   in_head,

  // Bucket table writes
  input  logic [BUCKET_WIDTH-1:0] walk_bucket,
  input  logic                    walk_set_head,
  input  logic                    walk_clear,
  input  logic [ENTRY_BITS-1:0]   walk_head,
  input  logic [BUCKET_WIDTH-1:0] append_bucket,
  input  logic                    append_set_first,
  input  logic [ENTRY_BITS-1:0]   append_entry,

  input  logic                    take,
  output logic                    stored,
  output logic [BUCKET_WIDTH-1:0] stored_bucket,
  output logic                    stored_chain,
  output logic [ENTRY_BITS-1:0]   stored_head,
  output logic [ADDR_BITS-1:1]    out_address,
  output logic [BUCKET_WIDTH-1:0] out_bucket,
  output logic [VALUE_BITS-1:0]   out_value,
  output logic [SEQ_BITS-1:0]     out_sequence
);

  localparam int DEPTH = 4;

  logic [ADDR_BITS-1:1]    address_store  [DEPTH];
  logic [BUCKET_WIDTH-1:0] bucket_store   [DEPTH];
  logic [VALUE_BITS-1:0]   value_store    [DEPTH];
  logic [SEQ_BITS-1:0]     sequence_store [DEPTH];
  logic [DEPTH-1:0]        chain_store;
  logic [ENTRY_BITS-1:0]   head_store     [DEPTH];
  logic [DEPTH-1:0]        chain_next;
  logic [ENTRY_BITS-1:0]   head_next      [DEPTH];
  logic                    in_chain_next;
  logic [ENTRY_BITS-1:0]   in_head_next;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic [1:0]              write_pointer_kept;
  logic [1:0]              write_pointer_taken;
  logic [1:0]              read_pointer_taken;
  logic [2:0]              count_kept;
  logic [2:0]              count_taken;

  // Oldest release, or the arriving one when the queue is empty
  // stored is a flop of its own, so the bypass select needs no decode of the count.
  assign stored_bucket = bucket_store[read_pointer];
  assign stored_chain  = chain_store[read_pointer];
  assign stored_head   = head_store[read_pointer];

  assign out_address  = stored ? address_store[read_pointer] : in_address;
  assign out_bucket   = stored ? stored_bucket : in_bucket;
  assign out_value    = stored ? value_store[read_pointer] : in_value;
  assign out_sequence = stored ? sequence_store[read_pointer] : in_sequence;

  // Bucket of each queued release
  // Every slot keeps the chain valid bit and head of its bucket, following each bucket table
  // write, so the queue head needs no second lookup in the table. A table lookup indexed by a
  // register would be merged with the late input lookup by synthesis.
  always_comb begin
    in_chain_next = in_chain;
    in_head_next  = in_head;
    if (walk_clear && walk_bucket == in_bucket) begin
      in_chain_next = 1'b0;
    end else if (append_set_first && append_bucket == in_bucket) begin
      in_chain_next = 1'b1;
    end
    if (walk_set_head && walk_bucket == in_bucket) begin
      in_head_next = walk_head;
    end else if (append_set_first && append_bucket == in_bucket) begin
      in_head_next = append_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      chain_next[i] = chain_store[i];
      head_next[i]  = head_store[i];
      if (walk_clear && walk_bucket == bucket_store[i]) begin
        chain_next[i] = 1'b0;
      end else if (append_set_first && append_bucket == bucket_store[i]) begin
        chain_next[i] = 1'b1;
      end
      if (walk_set_head && walk_bucket == bucket_store[i]) begin
        head_next[i] = walk_head;
      end else if (append_set_first && append_bucket == bucket_store[i]) begin
        head_next[i] = append_entry;
      end
    end
  end

  // Storage
  // The top sends only against a credit, so the slot at the write pointer is free and an
  // arriving release is written there whether or not it is taken in the same cycle.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      address_store[write_pointer]  <= in_address;
      bucket_store[write_pointer]   <= in_bucket;
      value_store[write_pointer]    <= in_value;
      sequence_store[write_pointer] <= in_sequence;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_pointer == 2'(i)) begin
        chain_store[i] <= in_chain_next;
        head_store[i]  <= in_head_next;
      end else begin
        chain_store[i] <= chain_next[i];
        head_store[i]  <= head_next[i];
      end
    end
  end

  // Pointers
  // The start decision arrives late, so both outcomes are formed first and take selects one.
  assign write_pointer_kept  = write_pointer + {1'b0, in_valid};
  assign write_pointer_taken = stored ? write_pointer_kept : write_pointer;
  assign read_pointer_taken  = stored ? read_pointer + 2'd1 : read_pointer;
  assign count_kept          = count + {2'b00, in_valid};
  assign count_taken         = stored ? count_kept - 3'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      stored        <= 1'b0;
    end else begin
      write_pointer <= take ? write_pointer_taken : write_pointer_kept;
      read_pointer  <= take ? read_pointer_taken : read_pointer;
      count         <= take ? count_taken : count_kept;
      stored        <= take ? count_taken != 3'd0 : count_kept != 3'd0;
    end
  end

endmodule
