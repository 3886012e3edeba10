// ============================================================================
// sfe_bank.sv : bank partition of the wait engine
// ============================================================================

module sfe_bank
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::QUEUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::PARK_BITS,
         sfe_pkg::WAIT_PORTS,
         sfe_pkg::ENTRY_BITS,
         sfe_pkg::RRB_DEPTH;
#(
  parameter int BUCKETS = sfe_pkg::BUCKETS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow after synthesis.
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out,

  // North edge
  input  logic                       park_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 71:69 are zero in both beats.
  input  logic [PARK_BITS-1:0]       park_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WAIT_PORTS-1:0]      park_credit,
  output logic                       wake_valid,
  output logic [QUEUE_BITS-1:0]      wake_queue,
  input  logic                       wake_pop,
  output logic [7:0]                 stat_occupancy,
  output logic                       stat_stall,

  // South edge
  input  logic                       rel_valid,
  input  logic [ADDR_BITS-1:1]       rel_addr,
  input  logic [$clog2(BUCKETS)-1:0] rel_bucket,
  input  logic [VALUE_BITS-1:0]      rel_value,
  input  logic [SEQ_BITS-1:0]        rel_seq,
  output logic                       rel_credit
);

  localparam int BUCKET_WIDTH = $clog2(BUCKETS);
  localparam int SLOTS        = 2 * WAIT_PORTS;

  logic                    bank_clock;
  logic                    reset_delayed;
  logic                    gate_enable;
  logic                    activity;

  logic                    release_stored;
  logic [BUCKET_WIDTH-1:0] stored_bucket;
  logic [ADDR_BITS-1:1]    next_address;
  logic [BUCKET_WIDTH-1:0] next_bucket;
  logic [VALUE_BITS-1:0]   next_value;
  logic [SEQ_BITS-1:0]     next_sequence;
  logic                    take;

  logic                    input_valid;
  logic [ENTRY_BITS-1:0]   input_head;
  logic                    stored_valid;
  logic [ENTRY_BITS-1:0]   stored_head;
  logic [ENTRY_BITS-1:0]   walk_last;
  logic                    append_bucket_valid;
  logic [ENTRY_BITS-1:0]   append_bucket_tail;
  logic                    table_set_head;
  logic                    table_clear;
  logic                    table_set_tail;
  logic [ENTRY_BITS-1:0]   table_head;
  logic [ENTRY_BITS-1:0]   table_tail;

  logic                    release_fresh;
  logic [ADDR_BITS-1:1]    release_address;
  logic [VALUE_BITS-1:0]   release_value;
  logic [SEQ_BITS-1:0]     release_sequence;
  logic [BUCKET_WIDTH-1:0] release_bucket;
  logic [SEQ_BITS-1:0]     processed_next;
  logic                    engine_busy;
  logic                    walk_busy;

  logic                    free;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic [ENTRY_BITS-1:0]   first_free;
  logic                    any_free;

  logic                    check_go;
  logic [ADDR_BITS-1:0]    check_address;
  logic [VALUE_BITS-1:0]   check_value;
  logic [2:0]              check_predicate;
  logic                    check_size;
  logic [SEQ_BITS-1:0]     check_stamp;
  logic [SLOTS-1:0]        check_slot;
  logic                    check_release_equal;
  logic                    check_release_satisfied;
  logic                    result_valid;
  logic [SLOTS-1:0]        result_slot;
  logic                    result_hit;
  logic                    result_seen;
  logic                    check_hit;

  logic                    blocked_input;
  logic                    blocked_stored;
  logic                    check_hold_next;
  logic                    beat_hold;
  logic                    wake_pending;
  logic                    wake_pending_next;
  logic                    live_match;
  logic                    drain;
  logic [QUEUE_BITS-1:0]   drain_queue;
  logic [WAIT_PORTS-1:0]   credit;
  logic                    stall;
  logic                    park_busy;

  logic                    append_candidate;
  logic                    append_start;
  logic                    append_done;
  logic [ADDR_BITS-1:0]    append_address;
  logic [VALUE_BITS-1:0]   append_value;
  logic [2:0]              append_predicate;
  logic                    append_size;
  logic [QUEUE_BITS-1:0]   append_queue;
  logic [BUCKET_WIDTH-1:0] append_bucket;
  logic                    append_write;
  logic [ENTRY_BITS-1:0]   append_entry;
  logic                    append_link;
  logic [ENTRY_BITS-1:0]   append_link_address;
  logic [ENTRY_BITS-1:0]   append_link_entry;
  logic                    append_set_first;
  logic                    append_set_tail;
  logic [ENTRY_BITS-1:0]   append_table_entry;
  logic                    append_busy;
  logic                    link_free;

  logic                    push;
  logic [QUEUE_BITS-1:0]   push_queue;
  logic                    wake_space;
  logic                    wake_busy;

  logic                    waiter_enable;
  logic                    waiter_write;
  logic [ENTRY_BITS-1:0]   waiter_address;
  logic [63:0]             waiter_low_write;
  logic [63:0]             waiter_high_write;
  logic [63:0]             waiter_low_read;
  logic [63:0]             waiter_high_read;
  logic                    link_read_enable;
  logic [ENTRY_BITS-1:0]   link_read_address;
  logic [63:0]             link_read_data;
  logic                    link_write_enable;
  logic [ENTRY_BITS-1:0]   link_write_address;
  logic [63:0]             link_write_data;
  logic [63:0]             link_write_mask;

  assign scan_out = '0;

  // ==========================================================================
  // Bank clock gate
  // ==========================================================================

  // The gate opens for any arriving transfer and for any work left in the bank. Reset holds
  // it open, and the delayed copy on the free clock adds one cycle after reset ends.
  always_ff @(posedge clk) begin
    reset_delayed <= rst_n;
  end

  assign activity = release_stored
                 || walk_busy
                 || park_busy
                 || result_valid
                 || append_busy
                 || wake_busy
                 || |park_credit
                 || rel_credit
                 || stat_stall;

  assign gate_enable = !reset_delayed || park_valid || rel_valid || activity;

  sfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clock (bank_clock)
  );

  // ==========================================================================
  // Release side
  // ==========================================================================

  sfe_bank_release_queue #(
    .BUCKETS (BUCKETS)
  ) u_release_queue (
    .clk              (bank_clock),
    .rst_n            (rst_n),
    .in_valid         (rel_valid),
    .in_address       (rel_addr),
    .in_bucket        (rel_bucket),
    .in_value         (rel_value),
    .in_sequence      (rel_seq),
    .in_chain         (input_valid),
    .in_head          (input_head),
    .walk_bucket      (release_bucket),
    .walk_set_head    (table_set_head),
    .walk_clear       (table_clear),
    .walk_head        (table_head),
    .append_bucket    (append_bucket),
    .append_set_first (append_set_first),
    .append_entry     (append_table_entry),
    .take             (take),
    .stored           (release_stored),
    .stored_bucket    (stored_bucket),
    .stored_chain     (stored_valid),
    .stored_head      (stored_head),
    .out_address      (next_address),
    .out_bucket       (next_bucket),
    .out_value        (next_value),
    .out_sequence     (next_sequence)
  );

  sfe_bank_bucket_table #(
    .BUCKETS (BUCKETS)
  ) u_bucket_table (
    .clk              (bank_clock),
    .rst_n            (rst_n),
    .lookup_bucket    (rel_bucket),
    .lookup_valid     (input_valid),
    .lookup_head      (input_head),
    .append_bucket    (append_bucket),
    .append_valid     (append_bucket_valid),
    .append_tail      (append_bucket_tail),
    .walk_bucket      (release_bucket),
    .walk_last        (walk_last),
    .walk_set_head    (table_set_head),
    .walk_clear       (table_clear),
    .walk_set_tail    (table_set_tail),
    .walk_head        (table_head),
    .walk_tail        (table_tail),
    .append_set_first (append_set_first),
    .append_set_tail  (append_set_tail),
    .append_entry     (append_table_entry)
  );

  sfe_bank_rrb u_rrb (
    .clk                     (bank_clock),
    .rst_n                   (rst_n),
    .release_fresh           (release_fresh),
    .release_address         (release_address),
    .release_value           (release_value),
    .release_sequence        (release_sequence),
    .next_index              (processed_next[$clog2(RRB_DEPTH)-1:0]),
    .check_go                (check_go),
    .check_address           (check_address),
    .check_value             (check_value),
    .check_predicate         (check_predicate),
    .check_size              (check_size),
    .check_stamp             (check_stamp),
    .check_slot              (check_slot),
    .check_release_equal     (check_release_equal),
    .check_release_satisfied (check_release_satisfied),
    .result_valid            (result_valid),
    .result_slot             (result_slot),
    .result_hit              (result_hit),
    .result_seen             (result_seen)
  );

  assign check_hit = result_valid && result_hit;

  // ==========================================================================
  // Walk controller and memories
  // ==========================================================================

  sfe_bank_walk #(
    .BUCKETS (BUCKETS)
  ) u_walk (
    .clk                 (bank_clock),
    .rst_n               (rst_n),
    .in_valid            (rel_valid),
    .queue_stored        (release_stored),
    .next_address        (next_address),
    .next_bucket         (next_bucket),
    .next_value          (next_value),
    .next_sequence       (next_sequence),
    .take                (take),
    .input_valid         (input_valid),
    .input_head          (input_head),
    .stored_valid        (stored_valid),
    .stored_head         (stored_head),
    .blocked_input       (blocked_input),
    .blocked_stored      (blocked_stored),
    .check_hold_next     (check_hold_next),
    .beat_hold           (beat_hold),
    .check_hit           (check_hit),
    .live_hit            (live_match),
    .wake_pending        (wake_pending),
    .wake_pending_next   (wake_pending_next),
    .append_start        (append_start),
    .release_fresh       (release_fresh),
    .release_address     (release_address),
    .release_value       (release_value),
    .release_sequence    (release_sequence),
    .release_bucket      (release_bucket),
    .processed_next      (processed_next),
    .engine_busy         (engine_busy),
    .walk_last           (walk_last),
    .table_set_head      (table_set_head),
    .table_clear         (table_clear),
    .table_set_tail      (table_set_tail),
    .table_head          (table_head),
    .table_tail          (table_tail),
    .free                (free),
    .free_entry          (free_entry),
    .append_write        (append_write),
    .append_entry        (append_entry),
    .append_link         (append_link),
    .append_link_address (append_link_address),
    .append_link_entry   (append_link_entry),
    .append_done         (append_done),
    .append_address      (append_address),
    .append_value        (append_value),
    .append_predicate    (append_predicate),
    .append_size         (append_size),
    .append_queue        (append_queue),
    .link_free           (link_free),
    .wake_space          (wake_space),
    .push                (push),
    .push_queue          (push_queue),
    .drain               (drain),
    .drain_queue         (drain_queue),
    .waiter_enable       (waiter_enable),
    .waiter_write        (waiter_write),
    .waiter_address      (waiter_address),
    .waiter_low_write    (waiter_low_write),
    .waiter_high_write   (waiter_high_write),
    .waiter_low_read     (waiter_low_read),
    .waiter_high_read    (waiter_high_read),
    .link_read_enable    (link_read_enable),
    .link_read_address   (link_read_address),
    .link_read_data      (link_read_data),
    .link_write_enable   (link_write_enable),
    .link_write_address  (link_write_address),
    .link_write_data     (link_write_data),
    .link_write_mask     (link_write_mask),
    .busy                (walk_busy)
  );

  sfe_sram_waiter u_waiter_lo (
    .clk        (bank_clock),
    .enable     (waiter_enable),
    .write      (waiter_write),
    .address    (waiter_address),
    .write_data (waiter_low_write),
    .read_data  (waiter_low_read)
  );

  sfe_sram_waiter u_waiter_hi (
    .clk        (bank_clock),
    .enable     (waiter_enable),
    .write      (waiter_write),
    .address    (waiter_address),
    .write_data (waiter_high_write),
    .read_data  (waiter_high_read)
  );

  sfe_sram_link u_link (
    .clk           (bank_clock),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask)
  );

  sfe_bank_free_map u_free_map (
    .clk            (bank_clock),
    .rst_n          (rst_n),
    .allocate       (append_write),
    .allocate_entry (append_entry),
    .free           (free),
    .free_entry     (free_entry),
    .first_free     (first_free),
    .any_free       (any_free),
    .occupancy      (stat_occupancy)
  );

  // ==========================================================================
  // Park side
  // ==========================================================================

  sfe_bank_park_queue #(
    .BUCKETS (BUCKETS)
  ) u_park_queue (
    .clk                     (bank_clock),
    .rst_n                   (rst_n),
    .park_valid              (park_valid),
    .park_data               (park_data),
    .release_fresh           (release_fresh),
    .release_address         (release_address),
    .release_value           (release_value),
    .processed_next          (processed_next),
    .check_go                (check_go),
    .check_address           (check_address),
    .check_value             (check_value),
    .check_predicate         (check_predicate),
    .check_size              (check_size),
    .check_stamp             (check_stamp),
    .check_slot              (check_slot),
    .check_release_equal     (check_release_equal),
    .check_release_satisfied (check_release_satisfied),
    .result_valid            (result_valid),
    .result_slot             (result_slot),
    .result_hit              (result_hit),
    .result_seen             (result_seen),
    .in_valid                (rel_valid),
    .take                    (take),
    .queue_stored            (release_stored),
    .engine_busy             (engine_busy),
    .walk_bucket             (release_bucket),
    .any_free                (any_free),
    .input_bucket            (rel_bucket),
    .stored_bucket           (stored_bucket),
    .blocked_input           (blocked_input),
    .blocked_stored          (blocked_stored),
    .check_hold_next         (check_hold_next),
    .beat_hold               (beat_hold),
    .wake_pending            (wake_pending),
    .wake_pending_next       (wake_pending_next),
    .live_match              (live_match),
    .drain                   (drain),
    .drain_queue             (drain_queue),
    .append_candidate        (append_candidate),
    .append_start            (append_start),
    .append_done             (append_done),
    .append_address          (append_address),
    .append_value            (append_value),
    .append_predicate        (append_predicate),
    .append_size             (append_size),
    .append_queue            (append_queue),
    .append_bucket           (append_bucket),
    .credit                  (credit),
    .stall                   (stall),
    .busy                    (park_busy)
  );

  sfe_bank_append u_append (
    .clk          (bank_clock),
    .rst_n        (rst_n),
    .candidate    (append_candidate),
    .start        (append_start),
    .done         (append_done),
    .first_free   (first_free),
    .bucket_valid (append_bucket_valid),
    .bucket_tail  (append_bucket_tail),
    .link_free    (link_free),
    .write        (append_write),
    .write_entry  (append_entry),
    .link         (append_link),
    .link_address (append_link_address),
    .link_entry   (append_link_entry),
    .set_first    (append_set_first),
    .set_tail     (append_set_tail),
    .table_entry  (append_table_entry),
    .busy         (append_busy)
  );

  // ==========================================================================
  // Wake queue and status
  // ==========================================================================

  sfe_bank_wake_queue u_wake_queue (
    .clk        (bank_clock),
    .rst_n      (rst_n),
    .push       (push),
    .push_queue (push_queue),
    .space      (wake_space),
    .pop        (wake_pop),
    .head_valid (wake_valid),
    .head_queue (wake_queue),
    .busy       (wake_busy)
  );

  always_ff @(posedge bank_clock) begin
    if (!rst_n) begin
      park_credit <= '0;
      rel_credit  <= 1'b0;
      stat_stall  <= 1'b0;
    end else begin
      park_credit <= credit;
      rel_credit  <= take;
      stat_stall  <= stall;
    end
  end

endmodule
