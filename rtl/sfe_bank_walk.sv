// ============================================================================
// sfe_bank_walk.sv : release lookup, chain walk and SRAM ports
// ============================================================================

module sfe_bank_walk
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::QUEUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::ENTRY_BITS;
#(
  parameter  int BUCKETS      = sfe_pkg::BUCKETS,
  localparam int BUCKET_WIDTH = $clog2(BUCKETS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Next release
  input  logic                    in_valid,
  input  logic                    queue_stored,
  input  logic [ADDR_BITS-1:1]    next_address,
  input  logic [BUCKET_WIDTH-1:0] next_bucket,
  input  logic [VALUE_BITS-1:0]   next_value,
  input  logic [SEQ_BITS-1:0]     next_sequence,
  output logic                    take,

  // Bucket of the next release
  input  logic                    input_valid,
  input  logic [ENTRY_BITS-1:0]   input_head,
  input  logic                    stored_valid,
  input  logic [ENTRY_BITS-1:0]   stored_head,
  input  logic                    blocked_input,
  input  logic                    blocked_stored,
  input  logic                    check_hold_next,
  input  logic                    beat_hold,
  input  logic                    check_hit,
  input  logic                    live_hit,
  input  logic                    wake_pending,
  input  logic                    wake_pending_next,
  input  logic                    append_start,

  // Release in process
  output logic                    release_fresh,
  output logic [ADDR_BITS-1:1]    release_address,
  output logic [VALUE_BITS-1:0]   release_value,
  output logic [SEQ_BITS-1:0]     release_sequence,
  output logic [BUCKET_WIDTH-1:0] release_bucket,
  output logic [SEQ_BITS-1:0]     processed_next,
  output logic                    engine_busy,

  // Bucket table
  input  logic [ENTRY_BITS-1:0]   walk_last,
  output logic                    table_set_head,
  output logic                    table_clear,
  output logic                    table_set_tail,
  output logic [ENTRY_BITS-1:0]   table_head,
  output logic [ENTRY_BITS-1:0]   table_tail,

  // Free map
  output logic                    free,
  output logic [ENTRY_BITS-1:0]   free_entry,

  // Append writes
  input  logic                    append_write,
  input  logic [ENTRY_BITS-1:0]   append_entry,
  input  logic                    append_link,
  input  logic [ENTRY_BITS-1:0]   append_link_address,
  input  logic [ENTRY_BITS-1:0]   append_link_entry,
  input  logic                    append_done,
  input  logic [ADDR_BITS-1:0]    append_address,
  input  logic [VALUE_BITS-1:0]   append_value,
  input  logic [2:0]              append_predicate,
  input  logic                    append_size,
  input  logic [QUEUE_BITS-1:0]   append_queue,
  output logic                    link_free,

  // Wake queue
  input  logic                    wake_space,
  output logic                    push,
  output logic [QUEUE_BITS-1:0]   push_queue,
  output logic                    drain,
  input  logic [QUEUE_BITS-1:0]   drain_queue,

  // Waiter SRAMs
  output logic                    waiter_enable,
  output logic                    waiter_write,
  output logic [ENTRY_BITS-1:0]   waiter_address,
  output logic [63:0]             waiter_low_write,
  output logic [63:0]             waiter_high_write,
  input  logic [63:0]             waiter_low_read,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63:20 of the upper waiter word are never written.
  input  logic [63:0]             waiter_high_read,
  /* verilator lint_on UNUSEDSIGNAL */

  // Link SRAM
  output logic                    link_read_enable,
  output logic [ENTRY_BITS-1:0]   link_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 63:51 of the link word are never written.
  input  logic [63:0]             link_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    link_write_enable,
  output logic [ENTRY_BITS-1:0]   link_write_address,
  output logic [63:0]             link_write_data,
  output logic [63:0]             link_write_mask,

  output logic                    busy
);

  // Link word: address tag in bits 43:0, next entry in bits 50:44
  localparam int          NEXT_LSB  = ADDR_BITS;
  localparam logic [63:0] TAG_MASK  = 64'((65'd1 << ADDR_BITS) - 65'd1);
  localparam logic [63:0] NEXT_MASK = 64'(((65'd1 << ENTRY_BITS) - 65'd1) << NEXT_LSB);

  // Upper waiter word: queue in bits 15:0, size in bit 16, predicate in bits 19:17
  localparam int SIZE_BIT      = QUEUE_BITS;
  localparam int PREDICATE_LSB = QUEUE_BITS + 1;

  typedef enum logic {
    ENGINE_IDLE,
    ENGINE_WALK
  } engine_t;

  engine_t               engine;
  logic                  idle;
  logic                  idle_kept;
  logic                  start_ready;
  logic                  start_held;
  logic                  walk_fresh;
  logic                  lookup_open;
  logic                  lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_head;
  logic [ENTRY_BITS-1:0] walk_address;
  logic [ENTRY_BITS-1:0] park_address;
  logic                  start_read;
  logic                  continue_read;
  logic                  read_enable;
  logic [ENTRY_BITS-1:0] read_address;
  logic                  read_pending;

  logic [ENTRY_BITS-1:0] current;
  logic [ENTRY_BITS-1:0] previous;
  logic                  previous_valid;

  logic                  entry_valid;
  logic [VALUE_BITS-1:0] entry_value;
  logic [2:0]            entry_predicate;
  logic                  entry_size;
  logic [QUEUE_BITS-1:0] entry_queue;
  logic [ADDR_BITS-1:0]  entry_tag;
  logic [ENTRY_BITS-1:0] entry_next;
  logic                  entry_last;

  logic                  stall;
  logic                  proceed;
  logic                  entry_satisfied;
  logic                  match;
  logic                  unlink;
  logic                  unlink_write;

  // Release start
  // start_held registers the idle-cycle conditions that do not depend on the release. A take
  // that starts a walk leaves the engine busy in the next cycle, so walk_fresh masks that
  // cycle, while a release to an empty bucket leaves the lookup free for the next release. The
  // parks compare against a release in the cycle after its take, so beat_hold adds a park that
  // completed on the bus behind an unchecked one. A buffer check or a live park compare that
  // hits holds the take of its cycle, because the park turns matched too late for start_held,
  // and a walk started then could push the wakes of a later release ahead of the park's own.
  assign idle        = engine == ENGINE_IDLE;
  assign lookup_open = idle && !append_write;

  assign lookup_valid = queue_stored ? stored_valid : input_valid;
  assign lookup_head  = queue_stored ? stored_head : input_head;

  assign take = start_ready && (queue_stored ? !blocked_stored : (in_valid && !blocked_input));

  assign start_read = take && lookup_valid;

  assign idle_kept   = idle || (proceed && entry_last);
  assign start_ready = start_held && !walk_fresh && !beat_hold && !check_hit && !live_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b1;
    end else begin
      start_held <= idle_kept && !wake_pending_next && !append_start && !check_hold_next;
    end
  end

  // Release register
  // Loaded in every idle cycle and used only after a take, which keeps the late release
  // inputs away from the register enables.
  always_ff @(posedge clk) begin
    if (idle) begin
      release_address  <= next_address;
      release_value    <= next_value;
      release_sequence <= next_sequence;
      release_bucket   <= next_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_fresh  <= 1'b0;
      walk_fresh     <= 1'b0;
      processed_next <= '0;
    end else begin
      release_fresh <= take;
      walk_fresh    <= start_read;
      if (take) begin
        processed_next <= next_sequence + SEQ_BITS'(1);
      end
    end
  end

  // Walk step
  // The compare stage stalls for a full wake queue or a park write, since the next read needs
  // the waiter port and an unlink needs the link write port.
  assign stall   = !wake_space || append_write;
  assign proceed = entry_valid && !stall;

  sfe_bank_compare u_compare (
    .memory_value  (release_value),
    .compare_value (entry_value),
    .predicate     (entry_predicate),
    .size          (entry_size),
    .upper_half    (entry_tag[0]),
    .satisfied     (entry_satisfied)
  );

  assign match        = entry_satisfied && entry_tag[ADDR_BITS-1:1] == release_address;
  assign unlink       = proceed && match;
  assign unlink_write = unlink && previous_valid && !entry_last;

  // The other address sources come from registers and are merged first, so the late lookup
  // meets one multiplexer on its way to the pins.
  assign continue_read = proceed && !entry_last;
  assign walk_address  = idle ? '0 : entry_next;
  assign park_address  = append_write ? append_entry : walk_address;
  assign read_address  = lookup_open ? lookup_head : walk_address;

  // SRAM read enable
  // An idle cycle with a release waiting reads the looked-up head whether or not the release
  // starts, so the late lookup reaches only the address pins. Only a started read is kept.
  assign read_enable = (start_ready && (queue_stored || in_valid)) || continue_read;

  // Engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine       <= ENGINE_IDLE;
      read_pending <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      read_pending <= start_read || continue_read;
      if (read_pending) begin
        entry_valid <= 1'b1;
      end else if (proceed) begin
        entry_valid <= 1'b0;
      end
      case (engine)
        ENGINE_IDLE: begin
          if (start_read) begin
            engine <= ENGINE_WALK;
          end
        end
        ENGINE_WALK: begin
          if (proceed && entry_last) begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (idle || continue_read) begin
      current <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed && !match) begin
      previous <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      previous_valid <= 1'b0;
    end else if (proceed && !match) begin
      previous_valid <= 1'b1;
    end
  end

  // Entry register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      entry_value     <= waiter_low_read;
      entry_queue     <= waiter_high_read[QUEUE_BITS-1:0];
      entry_size      <= waiter_high_read[SIZE_BIT];
      entry_predicate <= waiter_high_read[PREDICATE_LSB +: 3];
      entry_tag       <= link_read_data[ADDR_BITS-1:0];
      entry_next      <= link_read_data[NEXT_LSB +: ENTRY_BITS];
      entry_last      <= current == walk_last;
    end
  end

  // Unlink
  assign table_set_head = unlink && !previous_valid && !entry_last;
  assign table_clear    = unlink && !previous_valid && entry_last;
  assign table_set_tail = unlink && previous_valid && entry_last;
  assign table_head     = entry_next;
  assign table_tail     = previous;

  assign free       = unlink;
  assign free_entry = current;

  // Wakes
  // Chain wakes come from the compare stage during a walk and matched parks drain while idle,
  // so the two never meet at the wake queue.
  assign drain      = idle && wake_pending && wake_space && !append_done;
  assign push       = unlink || drain;
  assign push_queue = idle ? drain_queue : entry_queue;

  // Waiter SRAM port
  assign waiter_enable     = append_write || read_enable;
  assign waiter_write      = append_write;
  assign waiter_address    = lookup_open ? lookup_head : park_address;
  assign waiter_low_write  = append_value;
  assign waiter_high_write = 64'({append_predicate, append_size, append_queue});

  // Link SRAM ports
  // The write port belongs to the compare stage whenever it proceeds, so the late unlink
  // decision drives only the write enable.
  assign link_read_enable  = read_enable;
  assign link_read_address = read_address;
  assign link_free         = !proceed;

  assign link_write_enable  = proceed ? unlink_write : (append_write || append_link);
  assign link_write_address = proceed ? previous : (append_write ? append_entry : append_link_address);
  assign link_write_data    = 64'({proceed ? entry_next : append_link_entry, append_address});
  assign link_write_mask    = (append_write && !proceed) ? TAG_MASK : NEXT_MASK;

  // Status
  // The parks compare against a release in the cycle after its take, so its bucket stays
  // closed to appends in that cycle even when the engine is already idle again.
  assign engine_busy = !idle || release_fresh;
  assign busy        = !idle || release_fresh || read_pending || entry_valid;

endmodule
