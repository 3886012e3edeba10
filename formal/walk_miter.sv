// ============================================================================
// walk_miter.sv : walk controller against its reset read mutant
// ============================================================================

module walk_miter
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::QUEUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::ENTRY_BITS,
         sfe_pkg::BUCKET_BITS;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   queue_stored,
  input  logic [ADDR_BITS-1:1]   next_address,
  input  logic [BUCKET_BITS-1:0] next_bucket,
  input  logic [VALUE_BITS-1:0]  next_value,
  input  logic [SEQ_BITS-1:0]    next_sequence,
  input  logic                   input_valid,
  input  logic [ENTRY_BITS-1:0]  input_head,
  input  logic                   stored_valid,
  input  logic [ENTRY_BITS-1:0]  stored_head,
  input  logic                   blocked_input,
  input  logic                   blocked_stored,
  input  logic                   check_hold_next,
  input  logic                   beat_hold,
  input  logic                   check_hit,
  input  logic                   live_hit,
  input  logic                   wake_pending,
  input  logic                   wake_pending_next,
  input  logic                   append_start,
  input  logic [ENTRY_BITS-1:0]  walk_last,
  input  logic                   append_write,
  input  logic [ENTRY_BITS-1:0]  append_entry,
  input  logic                   append_link,
  input  logic [ENTRY_BITS-1:0]  append_link_address,
  input  logic [ENTRY_BITS-1:0]  append_link_entry,
  input  logic                   append_done,
  input  logic [ADDR_BITS-1:0]   append_address,
  input  logic [VALUE_BITS-1:0]  append_value,
  input  logic [2:0]             append_predicate,
  input  logic                   append_size,
  input  logic [QUEUE_BITS-1:0]  append_queue,
  input  logic                   wake_space,
  input  logic [QUEUE_BITS-1:0]  drain_queue,
  input  logic [63:0]            waiter_low_read,
  input  logic [63:0]            waiter_high_read,
  input  logic [63:0]            link_read_data
);

  // ==========================================================================
  // Both walks on the same inputs
  // ==========================================================================

  // Every output of a walk, under the same name in both copies
`define WALK_OUTPUTS \
    logic                   take; \
    logic                   release_fresh; \
    logic [ADDR_BITS-1:1]   release_address; \
    logic [VALUE_BITS-1:0]  release_value; \
    logic [SEQ_BITS-1:0]    release_sequence; \
    logic [BUCKET_BITS-1:0] release_bucket; \
    logic [SEQ_BITS-1:0]    processed_next; \
    logic                   engine_busy; \
    logic                   table_set_head; \
    logic                   table_clear; \
    logic                   table_set_tail; \
    logic [ENTRY_BITS-1:0]  table_head; \
    logic [ENTRY_BITS-1:0]  table_tail; \
    logic                   free; \
    logic [ENTRY_BITS-1:0]  free_entry; \
    logic                   link_free; \
    logic                   push; \
    logic [QUEUE_BITS-1:0]  push_queue; \
    logic                   drain; \
    logic                   waiter_enable; \
    logic                   waiter_write; \
    logic [ENTRY_BITS-1:0]  waiter_address; \
    logic [63:0]            waiter_low_write; \
    logic [63:0]            waiter_high_write; \
    logic                   link_read_enable; \
    logic [ENTRY_BITS-1:0]  link_read_address; \
    logic                   link_write_enable; \
    logic [ENTRY_BITS-1:0]  link_write_address; \
    logic [63:0]            link_write_data; \
    logic [63:0]            link_write_mask; \
    logic                   busy;

  if (1) begin : gold_ports
    `WALK_OUTPUTS
    sfe_bank_walk gold (.*);
  end

  if (1) begin : mutant_ports
    `WALK_OUTPUTS
    sfe_bank_walk_reset_read mutant (.*);
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic       first_cycle  = 1'b1;
  logic       reset_before = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    first_cycle  <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // Both resets are low at power-up. A reset pulse lasts four cycles or more.
  // After a reset edge the bucket table has no valid chain and the release
  // queue is empty, which the bank proof shows for the real modules.
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
`ifndef SHORT_RESET
    if (rst_n && reset_before) begin
      assume (reset_cycles == 3'd4);
    end
`endif
    if (reset_before) begin
      assume (!input_valid);
      assume (!queue_stored);
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // busy only opens the bank's clock gate, which rst_n holds open anyway.
  // The table head, the pushed queue, the link data and the SRAM addresses
  // follow the entry register, so they are compared only with the strobes
  // by which the bank and its SRAMs sample them.
`define SAME_PORT(name) \
  always_comb assert (gold_ports.name == mutant_ports.name);

  `SAME_PORT(take)
  `SAME_PORT(release_fresh)
  `SAME_PORT(release_address)
  `SAME_PORT(release_value)
  `SAME_PORT(release_sequence)
  `SAME_PORT(release_bucket)
  `SAME_PORT(processed_next)
  `SAME_PORT(engine_busy)
  `SAME_PORT(table_set_head)
  `SAME_PORT(table_clear)
  `SAME_PORT(table_set_tail)
  `SAME_PORT(table_tail)
  `SAME_PORT(free)
  `SAME_PORT(free_entry)
  `SAME_PORT(link_free)
  `SAME_PORT(push)
  `SAME_PORT(drain)
  `SAME_PORT(waiter_enable)
  `SAME_PORT(waiter_write)
  `SAME_PORT(waiter_low_write)
  `SAME_PORT(waiter_high_write)
  `SAME_PORT(link_read_enable)
  `SAME_PORT(link_write_enable)
  `SAME_PORT(link_write_address)
  `SAME_PORT(link_write_mask)

  // Data that the bank takes only with its strobe
  always_comb begin
    if (rst_n) begin
      assert (gold_ports.busy == mutant_ports.busy);
    end
    if (gold_ports.table_set_head) begin
      assert (gold_ports.table_head == mutant_ports.table_head);
    end
    if (gold_ports.waiter_enable) begin
      assert (gold_ports.waiter_address == mutant_ports.waiter_address);
    end
    if (gold_ports.link_read_enable) begin
      assert (gold_ports.link_read_address == mutant_ports.link_read_address);
    end
    if (gold_ports.push) begin
      assert (gold_ports.push_queue == mutant_ports.push_queue);
    end
    if (gold_ports.link_write_enable) begin
      assert ((gold_ports.link_write_data & gold_ports.link_write_mask)
              == (mutant_ports.link_write_data & mutant_ports.link_write_mask));
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Every register starts equal in both walks and stays equal, except the
  // read flag in the second reset cycle and the entry register while unused
`define TIE(name) \
  always_comb if (first_cycle) assume (gold_ports.gold.name == mutant_ports.mutant.name);
`define SAME(name) \
  always_comb assert (gold_ports.gold.name == mutant_ports.mutant.name);
`define ENTRY(name) \
  always_comb if (gold_ports.gold.entry_valid) assert (gold_ports.gold.name == mutant_ports.mutant.name);

  `TIE(engine)
  `TIE(start_held)
  `TIE(release_address)
  `TIE(release_value)
  `TIE(release_sequence)
  `TIE(release_bucket)
  `TIE(release_fresh)
  `TIE(walk_fresh)
  `TIE(processed_next)
  `TIE(read_pending)
  `TIE(entry_valid)
  `TIE(current)
  `TIE(previous)
  `TIE(previous_valid)
  `TIE(entry_value)
  `TIE(entry_predicate)
  `TIE(entry_size)
  `TIE(entry_queue)
  `TIE(entry_tag)
  `TIE(entry_next)
  `TIE(entry_last)

  // The mutant's extra read in reset, and a wake after reset
  always_comb begin
    cover (!rst_n && reset_cycles == 3'd1 && mutant_ports.mutant.read_pending);
    cover (!first_cycle && rst_n && gold_ports.push && !gold_ports.drain);
  end

`ifndef PORTS_ONLY
  `SAME(engine)
  `SAME(start_held)
  `SAME(release_address)
  `SAME(release_value)
  `SAME(release_sequence)
  `SAME(release_bucket)
  `SAME(release_fresh)
  `SAME(walk_fresh)
  `SAME(processed_next)
  `SAME(entry_valid)
  `SAME(current)
  `SAME(previous)
  `SAME(previous_valid)
  `ENTRY(entry_value)
  `ENTRY(entry_predicate)
  `ENTRY(entry_size)
  `ENTRY(entry_queue)
  `ENTRY(entry_tag)
  `ENTRY(entry_next)
  `ENTRY(entry_last)

  always_comb begin
    assert (reset_cycles <= 3'd4);
    assert (reset_before == (reset_cycles != '0));
    if (reset_before) begin
      assert (!gold_ports.gold.entry_valid);
      assert (gold_ports.gold.idle);
    end
    if (!(reset_before && reset_cycles == 3'd1)) begin
      assert (gold_ports.gold.read_pending == mutant_ports.mutant.read_pending);
    end
  end
`endif

endmodule
