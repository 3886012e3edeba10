// ============================================================================
// sfe_bank_release_queue.sv : four-entry release queue with input bypass
// ============================================================================

module sfe_bank_release_queue
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::SEQ_BITS;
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

  input  logic                    select_enable,
  input  logic                    take,
  output logic                    out_valid,
  output logic [ADDR_BITS-1:1]    out_address,
  output logic [BUCKET_WIDTH-1:0] out_bucket,
  output logic [BUCKETS-1:0]      out_select,
  output logic [VALUE_BITS-1:0]   out_value,
  output logic [SEQ_BITS-1:0]     out_sequence,

  output logic                    busy
);

  localparam int DEPTH       = 4;
  localparam int LOW_WIDTH   = 3;
  localparam int HIGH_GROUPS = BUCKETS >> LOW_WIDTH;

  logic [ADDR_BITS-1:1]    address_store  [DEPTH];
  logic [BUCKET_WIDTH-1:0] bucket_store   [DEPTH];
  logic [VALUE_BITS-1:0]   value_store    [DEPTH];
  logic [SEQ_BITS-1:0]     sequence_store [DEPTH];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    empty;
  logic [1:0]              write_pointer_kept;
  logic [1:0]              write_pointer_taken;
  logic [1:0]              read_pointer_taken;
  logic [2:0]              count_kept;
  logic [2:0]              count_taken;
  logic [BUCKET_WIDTH-1:0] stored_index;
  logic [7:0]              in_low;
  logic [HIGH_GROUPS-1:0]  in_high;
  logic [7:0]              stored_low;
  logic [HIGH_GROUPS-1:0]  stored_high;

  assign empty = count == 3'd0;
  assign busy  = !empty;

  // Oldest release, or the arriving one when the queue is empty
  assign out_valid    = !empty || in_valid;
  assign out_address  = empty ? in_address : address_store[read_pointer];
  assign out_bucket   = empty ? in_bucket : bucket_store[read_pointer];
  assign out_value    = empty ? in_value : value_store[read_pointer];
  assign out_sequence = empty ? in_sequence : sequence_store[read_pointer];

  // Bucket select
  // One-hot and all zero while the walk cannot start a read. The bypass and the enable are
  // folded into the last decode gate to keep the late release input short.
  assign stored_index = bucket_store[read_pointer];

  for (genvar i = 0; i < 8; i++) begin : g_low
    assign in_low[i]     = in_bucket[LOW_WIDTH-1:0] == LOW_WIDTH'(i);
    assign stored_low[i] = stored_index[LOW_WIDTH-1:0] == LOW_WIDTH'(i);
  end

  for (genvar g = 0; g < HIGH_GROUPS; g++) begin : g_high
    assign in_high[g]     = select_enable && empty && in_bucket[BUCKET_WIDTH-1:LOW_WIDTH] == (BUCKET_WIDTH - LOW_WIDTH)'(g);
    assign stored_high[g] = select_enable && !empty && stored_index[BUCKET_WIDTH-1:LOW_WIDTH] == (BUCKET_WIDTH - LOW_WIDTH)'(g);
  end

  for (genvar b = 0; b < BUCKETS; b++) begin : g_select
    assign out_select[b] = (in_low[b % 8] && in_high[b / 8]) || (stored_low[b % 8] && stored_high[b / 8]);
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

  // Pointers
  // The start decision arrives late, so both outcomes are formed first and take selects one.
  assign write_pointer_kept  = write_pointer + {1'b0, in_valid};
  assign write_pointer_taken = empty ? write_pointer : write_pointer_kept;
  assign read_pointer_taken  = empty ? read_pointer : read_pointer + 2'd1;
  assign count_kept          = count + {2'b00, in_valid};
  assign count_taken         = empty ? count : count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= take ? write_pointer_taken : write_pointer_kept;
      read_pointer  <= take ? read_pointer_taken : read_pointer;
      count         <= take ? count_taken : count_kept;
    end
  end

endmodule
