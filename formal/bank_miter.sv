// ============================================================================
// bank_miter.sv : sfe_bank against its copy with the gate held open
// ============================================================================

module bank_miter
  import sfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  input  logic                   park_valid,
  input  logic [PARK_BITS-1:0]   park_data,
  input  logic                   wake_pop,
  input  logic                   rel_valid,
  input  logic [ADDR_BITS-1:1]   rel_addr,
  input  logic [BUCKET_BITS-1:0] rel_bucket,
  input  logic [VALUE_BITS-1:0]  rel_value,
  input  logic [SEQ_BITS-1:0]    rel_seq
);

  localparam int SLOTS = 2 * WAIT_PORTS;

  logic [3:0]            gold_scan_out;
  logic [WAIT_PORTS-1:0] gold_park_credit;
  logic                  gold_wake_valid;
  logic [QUEUE_BITS-1:0] gold_wake_queue;
  logic [7:0]            gold_stat_occupancy;
  logic                  gold_stat_stall;
  logic                  gold_rel_credit;

  logic [3:0]            mutant_scan_out;
  logic [WAIT_PORTS-1:0] mutant_park_credit;
  logic                  mutant_wake_valid;
  logic [QUEUE_BITS-1:0] mutant_wake_queue;
  logic [7:0]            mutant_stat_occupancy;
  logic                  mutant_stat_stall;
  logic                  mutant_rel_credit;

  // ==========================================================================
  // Both banks on the same inputs
  // ==========================================================================

  sfe_bank gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (gold_scan_out),
    .park_valid     (park_valid),
    .park_data      (park_data),
    .park_credit    (gold_park_credit),
    .wake_valid     (gold_wake_valid),
    .wake_queue     (gold_wake_queue),
    .wake_pop       (wake_pop),
    .stat_occupancy (gold_stat_occupancy),
    .stat_stall     (gold_stat_stall),
    .rel_valid      (rel_valid),
    .rel_addr       (rel_addr),
    .rel_bucket     (rel_bucket),
    .rel_value      (rel_value),
    .rel_seq        (rel_seq),
    .rel_credit     (gold_rel_credit)
  );

  sfe_bank_gate_open mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (mutant_scan_out),
    .park_valid     (park_valid),
    .park_data      (park_data),
    .park_credit    (mutant_park_credit),
    .wake_valid     (mutant_wake_valid),
    .wake_queue     (mutant_wake_queue),
    .wake_pop       (wake_pop),
    .stat_occupancy (mutant_stat_occupancy),
    .stat_stall     (mutant_stat_stall),
    .rel_valid      (rel_valid),
    .rel_addr       (rel_addr),
    .rel_bucket     (rel_bucket),
    .rel_value      (rel_value),
    .rel_seq        (rel_seq),
    .rel_credit     (mutant_rel_credit)
  );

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
  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (rst_n && reset_before) begin
      assume (reset_cycles == 3'd4);
    end
  end

`ifndef PORTS_ONLY
`define FACT assume
`include "bank_facts.svh"
`endif

  // ==========================================================================
  // SRAM accesses
  // ==========================================================================

  // The macros are cut out and their read data are free, the same in both
  // banks. That is sound while both banks make the same accesses, which is
  // asserted here, because equal accesses from an equal start give equal
  // read data.
  logic gold_waiter_access;
  logic mutant_waiter_access;
  logic gold_link_read;
  logic mutant_link_read;
  logic gold_link_write;
  logic mutant_link_write;

  assign gold_waiter_access   = gold.bank_clock && gold.waiter_enable;
  assign mutant_waiter_access = mutant.bank_clock && mutant.waiter_enable;
  assign gold_link_read       = gold.bank_clock && gold.link_read_enable;
  assign mutant_link_read     = mutant.bank_clock && mutant.link_read_enable;
  assign gold_link_write      = gold.bank_clock && gold.link_write_enable;
  assign mutant_link_write    = mutant.bank_clock && mutant.link_write_enable;

  always_comb begin
    assume (gold.waiter_low_read == mutant.waiter_low_read);
    assume (gold.waiter_high_read == mutant.waiter_high_read);
    assume (gold.link_read_data == mutant.link_read_data);
  end

  always_comb begin
    assert (gold_waiter_access == mutant_waiter_access);
    if (gold_waiter_access) begin
      assert (gold.waiter_write == mutant.waiter_write);
      assert (gold.waiter_address == mutant.waiter_address);
      if (gold.waiter_write) begin
        assert (gold.waiter_low_write == mutant.waiter_low_write);
        assert (gold.waiter_high_write == mutant.waiter_high_write);
      end
    end
    assert (gold_link_read == mutant_link_read);
    if (gold_link_read) begin
      assert (gold.link_read_address == mutant.link_read_address);
    end
    assert (gold_link_write == mutant_link_write);
    if (gold_link_write) begin
      assert (gold.link_write_address == mutant.link_write_address);
      assert (gold.link_write_mask == mutant.link_write_mask);
      assert ((gold.link_write_data & gold.link_write_mask) == (mutant.link_write_data & mutant.link_write_mask));
    end
  end

`ifndef PORTS_ONLY
  // ==========================================================================
  // Compare units
  // ==========================================================================

  // The proof script cuts the result of every compare unit free in both banks,
  // which keeps the 64-bit compares out of the solver. Two units with equal
  // inputs still agree.
`define SAME_COMPARE(path) \
  always_comb begin \
    if (gold.path.memory_value == mutant.path.memory_value \
        && gold.path.compare_value == mutant.path.compare_value \
        && gold.path.predicate == mutant.path.predicate \
        && gold.path.size == mutant.path.size \
        && gold.path.upper_half == mutant.path.upper_half) begin \
      assume (gold.path.satisfied == mutant.path.satisfied); \
    end \
  end

  `SAME_COMPARE(u_walk.u_compare)

  for (genvar s = 0; s < SLOTS; s++) begin : g_live_compare
    `SAME_COMPARE(u_park_queue.g_live[s].u_compare)
  end

  for (genvar i = 0; i < RRB_DEPTH; i++) begin : g_entry_compare
    `SAME_COMPARE(u_rrb.g_entry[i].u_compare)
  end
`endif

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    assert (gold_scan_out == mutant_scan_out);
    assert (gold_park_credit == mutant_park_credit);
    assert (gold_wake_valid == mutant_wake_valid);
    assert (gold_wake_queue == mutant_wake_queue);
    assert (gold_stat_occupancy == mutant_stat_occupancy);
    assert (gold_stat_stall == mutant_stat_stall);
    assert (gold_rel_credit == mutant_rel_credit);
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Every register and array starts equal in both banks. Each stays equal,
  // except those left out of the list below, which are compared only while
  // their value can be used.
`define TIE(path) \
  always_comb if (first_cycle) assume (gold.path == mutant.path);
`define TIE_ARRAY(path) \
  always_comb if (first_cycle) foreach (gold.path[i]) assume (gold.path[i] == mutant.path[i]);
`ifndef PORTS_ONLY
`define SAME(path) \
  always_comb assert (gold.path == mutant.path);
`define SAME_ARRAY(path) \
  always_comb foreach (gold.path[i]) assert (gold.path[i] == mutant.path[i]);
`else
`define SAME(path)
`define SAME_ARRAY(path)
`endif
`include "bank_state.svh"

`ifndef PORTS_ONLY
  // Walk registers loaded in every idle cycle, which the gold bank has done
  // too when its gate was open in the previous cycle
  always_comb begin
    if (!gold.u_walk.idle || gold.u_walk.release_fresh || gate_before) begin
      assert (gold.u_walk.release_address == mutant.u_walk.release_address);
      assert (gold.u_walk.release_value == mutant.u_walk.release_value);
      assert (gold.u_walk.release_sequence == mutant.u_walk.release_sequence);
      assert (gold.u_walk.release_bucket == mutant.u_walk.release_bucket);
    end
    if (!gold.u_walk.idle || gate_before) begin
      assert (gold.u_walk.current == mutant.u_walk.current);
      assert (gold.u_walk.previous_valid == mutant.u_walk.previous_valid);
    end
    if (gold.u_free_map.free_held) begin
      assert (gold.u_free_map.free_entry_held == mutant.u_free_map.free_entry_held);
    end
  end

  // Park queue fields loaded in every cycle from the bus or the slots
  always_comb begin
    if (|gold.u_park_queue.filling || gate_before) begin
      assert (gold.u_park_queue.beat_bucket_held == mutant.u_park_queue.beat_bucket_held);
    end
    if (gold.u_park_queue.check_valid) begin
      assert (gold.u_park_queue.check_address == mutant.u_park_queue.check_address);
      assert (gold.u_park_queue.check_value == mutant.u_park_queue.check_value);
      assert (gold.u_park_queue.check_predicate == mutant.u_park_queue.check_predicate);
      assert (gold.u_park_queue.check_size == mutant.u_park_queue.check_size);
      assert (gold.u_park_queue.check_stamp == mutant.u_park_queue.check_stamp);
    end
  end

  // An empty slot loads the bus in every clocked cycle
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_comb begin
      if (gold.u_park_queue.occupied[s] || gate_before) begin
        assert (gold.u_park_queue.address[s] == mutant.u_park_queue.address[s]);
        assert (gold.u_park_queue.queue[s] == mutant.u_park_queue.queue[s]);
        assert (gold.u_park_queue.predicate[s] == mutant.u_park_queue.predicate[s]);
        assert (gold.u_park_queue.size[s] == mutant.u_park_queue.size[s]);
        assert (gold.u_park_queue.bucket[s] == mutant.u_park_queue.bucket[s]);
      end
    end
  end

  // Entry register, loaded after every read
  always_comb begin
    if (gold.u_walk.entry_valid) begin
      assert (gold.u_walk.entry_value == mutant.u_walk.entry_value);
      assert (gold.u_walk.entry_predicate == mutant.u_walk.entry_predicate);
      assert (gold.u_walk.entry_size == mutant.u_walk.entry_size);
      assert (gold.u_walk.entry_queue == mutant.u_walk.entry_queue);
      assert (gold.u_walk.entry_tag == mutant.u_walk.entry_tag);
      assert (gold.u_walk.entry_next == mutant.u_walk.entry_next);
      assert (gold.u_walk.entry_last == mutant.u_walk.entry_last);
    end
  end
`endif

endmodule
