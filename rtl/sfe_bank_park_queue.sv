// ============================================================================
// sfe_bank_park_queue.sv : park slots, ordering and live release compare
// ============================================================================

module sfe_bank_park_queue
  import sfe_pkg::ADDR_BITS,
         sfe_pkg::VALUE_BITS,
         sfe_pkg::QUEUE_BITS,
         sfe_pkg::SEQ_BITS,
         sfe_pkg::PARK_BITS,
         sfe_pkg::WAIT_PORTS,
         sfe_pkg::RRB_DEPTH,
         sfe_pkg::PARK0_ADDR_LSB,
         sfe_pkg::PARK0_QUEUE_LSB,
         sfe_pkg::PARK0_PRED_LSB,
         sfe_pkg::PARK0_SIZE_BIT,
         sfe_pkg::PARK0_CHANNEL_LSB,
         sfe_pkg::PARK1_VALUE_LSB,
         sfe_pkg::PARK1_STAMP_LSB,
         sfe_pkg::BANK_BITS,
         sfe_pkg::fold;
#(
  parameter  int BUCKETS      = sfe_pkg::BUCKETS,
  localparam int BUCKET_WIDTH = $clog2(BUCKETS),
  localparam int SLOTS        = 2 * WAIT_PORTS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Park bus
  input  logic                    park_valid,
  input  logic [PARK_BITS-1:0]    park_data,

  // Release of the previous cycle
  input  logic                    release_fresh,
  input  logic [ADDR_BITS-1:1]    release_address,
  input  logic [VALUE_BITS-1:0]   release_value,
  input  logic [SEQ_BITS-1:0]     processed_next,

  // Check
  output logic                    check_go,
  output logic [ADDR_BITS-1:0]    check_address,
  output logic [VALUE_BITS-1:0]   check_value,
  output logic [2:0]              check_predicate,
  output logic                    check_size,
  output logic [SEQ_BITS-1:0]     check_stamp,
  output logic [SLOTS-1:0]        check_slot,
  output logic                    check_release_equal,
  output logic                    check_release_satisfied,
  input  logic                    result_valid,
  input  logic [SLOTS-1:0]        result_slot,
  input  logic                    result_hit,
  input  logic                    result_seen,

  // Walk engine
  input  logic                    in_valid,
  input  logic                    take,
  input  logic                    queue_stored,
  input  logic                    engine_busy,
  input  logic [BUCKET_WIDTH-1:0] walk_bucket,
  input  logic                    any_free,
  input  logic [BUCKET_WIDTH-1:0] input_bucket,
  input  logic [BUCKET_WIDTH-1:0] stored_bucket,
  output logic                    blocked_input,
  output logic                    blocked_stored,
  output logic                    check_hold_next,
  output logic                    beat_hold,
  output logic                    wake_pending,
  output logic                    wake_pending_next,
  output logic                    live_match,

  // Wake of a matched park
  input  logic                    drain,
  output logic [QUEUE_BITS-1:0]   drain_queue,

  // Append
  output logic                    append_candidate,
  input  logic                    append_start,
  input  logic                    append_done,
  output logic [ADDR_BITS-1:0]    append_address,
  output logic [VALUE_BITS-1:0]   append_value,
  output logic [2:0]              append_predicate,
  output logic                    append_size,
  output logic [QUEUE_BITS-1:0]   append_queue,
  output logic [BUCKET_WIDTH-1:0] append_bucket,

  // Status
  output logic [WAIT_PORTS-1:0]   credit,
  output logic                    stall,
  output logic                    busy
);

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_FIRST_BEAT,
    SLOT_WAIT,
    SLOT_CHECK,
    SLOT_LIVE,
    SLOT_APPEND,
    SLOT_WAKE,
    SLOT_RETRY
  } slot_state_t;

  // Oldest member of a set, where order[s] holds the slots that arrived before slot s
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] members,
                                              input logic [SLOTS-1:0][SLOTS-1:0] order);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = members[s] && !(|(order[s] & members));
    end
    return result;
  endfunction

  slot_state_t                   state [SLOTS];
  logic [ADDR_BITS-1:0]          address [SLOTS];
  logic [QUEUE_BITS-1:0]         queue [SLOTS];
  logic [2:0]                    predicate [SLOTS];
  logic [SLOTS-1:0]              size;
  logic [BUCKET_WIDTH-1:0]       bucket [SLOTS];
  logic [VALUE_BITS-1:0]         value [SLOTS];
  logic [SEQ_BITS-1:0]           stamp [SLOTS];
  logic [SLOTS-1:0][SLOTS-1:0]   ahead;
  logic [SLOTS-1:0][SLOTS-1:0]   same_bucket;

  logic                          second_beat_expected;
  logic                          first_beat;
  logic                          second_beat;
  logic [1:0]                    beat_channel;
  logic [BUCKET_WIDTH-1:0]       beat_bucket;
  logic [BUCKET_WIDTH-1:0]       beat_bucket_held;
  logic [SLOTS-1:0]              beat_slot;
  logic [SLOTS-1:0]              first_slot;
  logic [SLOTS-1:0]              second_slot;
  logic [SLOTS-1:0]              bucket_match;

  logic [SLOTS-1:0]              empty;
  logic [SLOTS-1:0]              filling;
  logic [SLOTS-1:0]              occupied;
  logic [SLOTS-1:0]              checking;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              live;
  logic [SLOTS-1:0]              appending;
  logic [SLOTS-1:0]              waking;
  logic [SLOTS-1:0]              retrying;
  logic [SLOTS-1:0]              ready;
  logic [SLOTS-1:0]              release_equal;
  logic [SLOTS-1:0]              release_satisfied;
  logic [SLOTS-1:0]              live_hit;
  logic [SLOTS-1:0]              word_seen;
  logic [SLOTS-1:0]              retry_go;

  logic                          check_valid;
  logic [SEQ_BITS-1:0]           check_distance;
  logic                          check_ready;
  logic                          check_pass;
  logic [SLOTS-1:0]              wait_next;
  logic                          any_wait;
  logic [SLOTS-1:0]              oldest_wait;
  logic [SLOTS-1:0]              field_select;
  logic [ADDR_BITS-1:0]          candidate_address;
  logic [VALUE_BITS-1:0]         candidate_value;
  logic [2:0]                    candidate_predicate;
  logic                          candidate_size;
  logic [SEQ_BITS-1:0]           candidate_stamp;
  logic [VALUE_BITS-1:0]         beat_value;
  logic [SEQ_BITS-1:0]           beat_stamp;
  logic [SEQ_BITS-1:0]           beat_distance;
  logic                          beat_ready;

  logic [SLOTS-1:0]              eligible;
  logic [SLOTS-1:0]              lookup_same;
  logic [SLOTS-1:0]              passed;
  logic                          yielded;
  logic [BUCKET_WIDTH-1:0]       pick_bucket;
  logic                          pick_passed;
  logic                          hold_stored;
  logic                          hold_input;
  logic                          append_hold;
  logic [SLOTS-1:0]              blocking;
  logic [SLOTS-1:0]              input_hits;
  logic [SLOTS-1:0]              stored_hits;
  logic [SLOTS-1:0]              append_pick;
  logic [SLOTS-1:0]              drain_pick;
  logic [SLOTS-1:0]              result_here;
  logic [SLOTS-1:0]              waking_next;
  logic [SLOTS-1:0]              leave;

  // Park bus beats
  // A park is two consecutive beats. The first one claims a free slot of its wait channel.
  assign first_beat   = park_valid && !second_beat_expected;
  assign second_beat  = park_valid && second_beat_expected;
  assign beat_channel = park_data[PARK0_CHANNEL_LSB +: 2];
  assign beat_bucket  = BUCKET_WIDTH'(fold(park_data[PARK0_ADDR_LSB +: ADDR_BITS], BANK_BITS + BUCKET_WIDTH)
                                      >> BANK_BITS);
  assign beat_value   = park_data[PARK1_VALUE_LSB +: VALUE_BITS];
  assign beat_stamp   = park_data[PARK1_STAMP_LSB +: SEQ_BITS];
  assign second_slot  = second_beat ? beat_slot : '0;

  always_comb begin
    for (int c = 0; c < WAIT_PORTS; c++) begin
      first_slot[2*c]     = first_beat && beat_channel == 2'(c) && state[2*c] == SLOT_EMPTY;
      first_slot[2*c + 1] = first_beat && beat_channel == 2'(c) && state[2*c] != SLOT_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_expected <= 1'b0;
    end else if (park_valid) begin
      second_beat_expected <= !second_beat_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      beat_slot <= first_slot;
    end
  end

  // Slot fields
  // An empty slot follows beat 0 on the bus and a slot awaiting its second beat follows
  // beat 1, so the fields never wait for park_valid. The state alone says which load counts.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (empty[s]) begin
        address[s]   <= park_data[PARK0_ADDR_LSB +: ADDR_BITS];
        queue[s]     <= park_data[PARK0_QUEUE_LSB +: QUEUE_BITS];
        predicate[s] <= park_data[PARK0_PRED_LSB +: 3];
        size[s]      <= park_data[PARK0_SIZE_BIT];
        bucket[s]    <= beat_bucket;
      end
      if (filling[s]) begin
        value[s] <= beat_value;
        stamp[s] <= beat_stamp;
      end
    end
  end

  // Arrival order
  // Rows and columns are written while the new slot waits for its second beat, when its bucket
  // is registered. A slot is a member of no set in that cycle, so the late order changes nothing.
  always_ff @(posedge clk) begin
    beat_bucket_held <= beat_bucket;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bucket_match[s] = bucket[s] == beat_bucket_held;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (filling[s]) begin
        ahead[s]       <= occupied & ~filling;
        same_bucket[s] <= occupied & ~filling & bucket_match;
      end else begin
        ahead[s]       <= ahead[s] & ~filling;
        same_bucket[s] <= same_bucket[s] & ~filling;
      end
    end
  end

  // Slot state decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SEQ_BITS-1:0] distance;
      empty[s]     = state[s] == SLOT_EMPTY;
      filling[s]   = state[s] == SLOT_FIRST_BEAT;
      occupied[s]  = state[s] != SLOT_EMPTY;
      checking[s]  = state[s] == SLOT_CHECK;
      waiting[s]   = state[s] == SLOT_WAIT;
      live[s]      = state[s] == SLOT_LIVE;
      appending[s] = state[s] == SLOT_APPEND;
      retrying[s]  = state[s] == SLOT_RETRY;
      waking[s]    = state[s] == SLOT_WAKE || retrying[s];
      distance     = processed_next - stamp[s];
      ready[s]     = distance <= SEQ_BITS'(RRB_DEPTH);
    end
  end

  // Live release compare
  for (genvar s = 0; s < SLOTS; s++) begin : g_live
    assign release_equal[s] = address[s][ADDR_BITS-1:1] == release_address;

    sfe_bank_compare u_compare (
      .memory_value  (release_value),
      .compare_value (value[s]),
      .predicate     (predicate[s]),
      .size          (size[s]),
      .upper_half    (address[s][0]),
      .satisfied     (release_satisfied[s])
    );

    assign live_hit[s] = release_fresh && release_equal[s] && release_satisfied[s]
                      && (state[s] == SLOT_CHECK || state[s] == SLOT_LIVE);
  end

  // Release to the word seen
  // Set by a release at or after the stamp that is compared with the park, live or in the
  // buffer check. The first beat clears it, as a slot always passes through that state.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (filling[s]) begin
        word_seen[s] <= 1'b0;
      end else if ((result_here[s] && result_seen)
                   || ((checking[s] || live[s]) && release_fresh && release_equal[s])) begin
        word_seen[s] <= 1'b1;
      end
    end
  end

  // Full-bank retry
  // Decided with no free entry once a release to the word has been compared with the park,
  // in the compare cycle itself when the bank is already full. A hit in that cycle wins.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      retry_go[s] = live[s]
                 && !any_free
                 && !live_hit[s]
                 && (word_seen[s] || (release_fresh && release_equal[s]));
    end
  end

  // Check candidate
  // The oldest waiting slot is loaded into the check register every cycle, ready or not. A
  // younger park never has an earlier stamp, so when the oldest is not ready none is. A park
  // completing on the bus is younger than every waiting slot and is chosen only when none waits.
  // Its value and stamp come straight from the bus, and park_valid steers only the slot bits.
  assign check_distance = processed_next - check_stamp;
  assign check_ready    = check_distance <= SEQ_BITS'(RRB_DEPTH);
  assign check_pass     = check_valid && check_ready;
  assign check_go       = check_pass;

  assign wait_next    = waiting & ~(check_pass ? check_slot : '0);
  assign any_wait     = |wait_next;
  assign oldest_wait  = oldest(wait_next, ahead);
  assign field_select = any_wait ? oldest_wait : beat_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= any_wait || second_beat;
    end
  end

  always_comb begin
    candidate_address   = '0;
    candidate_value     = '0;
    candidate_predicate = '0;
    candidate_size      = 1'b0;
    candidate_stamp     = '0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate_address   = candidate_address | ({ADDR_BITS{field_select[s]}} & address[s]);
      candidate_value     = candidate_value | ({VALUE_BITS{oldest_wait[s]}} & value[s]);
      candidate_predicate = candidate_predicate | ({3{field_select[s]}} & predicate[s]);
      candidate_size      = candidate_size | (field_select[s] & size[s]);
      candidate_stamp     = candidate_stamp | ({SEQ_BITS{oldest_wait[s]}} & stamp[s]);
    end
  end

  always_ff @(posedge clk) begin
    check_slot      <= any_wait ? oldest_wait : second_slot;
    check_address   <= candidate_address;
    check_value     <= any_wait ? candidate_value : beat_value;
    check_predicate <= candidate_predicate;
    check_size      <= candidate_size;
    check_stamp     <= any_wait ? candidate_stamp : beat_stamp;
  end

  assign check_release_equal     = |(check_slot & release_equal);
  assign check_release_satisfied = |(check_slot & release_satisfied);

  // Release hold
  // A ready park must be checked before the bank takes another release, or that release could
  // push a post-stamp entry out of the buffer before the check reads it. The hold of the next
  // cycle is formed here for a cycle without a take, because a take leaves the walk busy then.
  // The part that a park completing on the bus adds has a flop of its own, to keep the late
  // beat away from the walk's start flag.
  assign beat_distance = processed_next - beat_stamp;
  assign beat_ready    = beat_distance <= SEQ_BITS'(RRB_DEPTH);

  assign check_hold_next = |(wait_next & ready & ~oldest_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_hold <= 1'b0;
    end else begin
      beat_hold <= second_beat && any_wait && beat_ready;
    end
  end

  // Append candidate
  // A park appends only behind every older park of its bucket and never into a bucket under walk.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s]    = live[s]
                    && any_free
                    && !(|(same_bucket[s] & occupied & ~filling))
                    && !(engine_busy && bucket[s] == walk_bucket);
      lookup_same[s] = bucket[s] == (queue_stored ? stored_bucket : input_bucket);
    end
  end

  assign append_pick = oldest(eligible, ahead);

  // Release first
  // A release at the lookup goes ahead of an append that could start in its cycle, whether the
  // walk takes it then or not. A park of the release's bucket waits until the release has been
  // taken and has passed it: its append would change the chain under the walk, and started a
  // cycle ahead it would hold the release for both of its cycles. A park passed once by a release
  // to its bucket closes the bucket to the next, so a stream to its own bucket cannot hold it
  // from its entry. A park of another bucket yields to a release at the lookup, but not in two
  // cycles in a row, so that a stream to other buckets cannot hold it either.
  // The release bus arrives late in the cycle, so its bucket meets the picked park's bucket in
  // one compare, after the stored release's hold has been formed from registers.
  always_comb begin
    pick_bucket = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_bucket = pick_bucket | ({BUCKET_WIDTH{append_pick[s]}} & bucket[s]);
    end
  end

  assign pick_passed      = |(append_pick & passed);
  assign hold_stored      = pick_bucket == stored_bucket ? !pick_passed : !yielded;
  assign hold_input       = in_valid && (pick_bucket == input_bucket ? !pick_passed : !yielded);
  assign append_hold      = queue_stored ? hold_stored : hold_input;
  assign append_candidate = |eligible && !append_hold;

  // Set for the cycle after a park of another bucket yielded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yielded <= 1'b0;
    end else begin
      yielded <= |eligible && append_hold && pick_bucket != (queue_stored ? stored_bucket : input_bucket);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (filling[s]) begin
        passed[s] <= 1'b0;
      end else if ((checking[s] || live[s]) && take && lookup_same[s]) begin
        passed[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    append_address   = '0;
    append_value     = '0;
    append_predicate = '0;
    append_size      = 1'b0;
    append_queue     = '0;
    append_bucket    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      append_address   = append_address | ({ADDR_BITS{appending[s]}} & address[s]);
      append_value     = append_value | ({VALUE_BITS{appending[s]}} & value[s]);
      append_predicate = append_predicate | ({3{appending[s]}} & predicate[s]);
      append_size      = append_size | (appending[s] & size[s]);
      append_queue     = append_queue | ({QUEUE_BITS{appending[s]}} & queue[s]);
      append_bucket    = append_bucket | ({BUCKET_WIDTH{appending[s]}} & bucket[s]);
    end
  end

  // Buckets closed to releases
  // A live park that can take an entry and that one release to its bucket has passed appends
  // before the next release to that bucket. A park under its buffer check also closes its bucket
  // for that cycle, because a walk started then would reach its park step before the check's hit
  // holds the take.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      blocking[s]    = (live[s] && any_free && passed[s]) || appending[s] || (check_pass && check_slot[s]);
      input_hits[s]  = blocking[s] && bucket[s] == input_bucket;
      stored_hits[s] = blocking[s] && bucket[s] == stored_bucket;
    end
  end

  assign blocked_input  = |input_hits;
  assign blocked_stored = |stored_hits;

  // Matched parks
  assign wake_pending = |waking;
  assign drain_pick   = oldest(waking, ahead);
  assign result_here  = result_valid ? result_slot : '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waking_next[s] = (checking[s] && (live_hit[s] || (result_here[s] && result_hit)))
                    || (live[s] && live_hit[s])
                    || retry_go[s]
                    || (waking[s] && !(drain && drain_pick[s]));
    end
  end

  assign wake_pending_next = |waking_next;
  assign live_match        = |live_hit;

  // A retry sets bit 15 over the queue ID, which is ORed in so that a wake passes all 16 bits
  always_comb begin
    drain_queue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_queue = drain_queue | ({QUEUE_BITS{drain_pick[s]}} & queue[s]);
    end
    drain_queue[QUEUE_BITS-1] = drain_queue[QUEUE_BITS-1] || |(drain_pick & retrying);
  end

  // Slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        state[s] <= SLOT_EMPTY;
      end else begin
        case (state[s])
          SLOT_EMPTY: begin
            if (first_slot[s]) begin
              state[s] <= SLOT_FIRST_BEAT;
            end
          end
          SLOT_FIRST_BEAT: begin
            if (second_slot[s]) begin
              state[s] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (check_pass && check_slot[s]) begin
              state[s] <= SLOT_CHECK;
            end
          end
          SLOT_CHECK: begin
            if (live_hit[s] || (result_here[s] && result_hit)) begin
              state[s] <= SLOT_WAKE;
            end else if (result_here[s]) begin
              state[s] <= SLOT_LIVE;
            end
          end
          SLOT_LIVE: begin
            if (live_hit[s]) begin
              state[s] <= SLOT_WAKE;
            end else if (append_start && append_pick[s]) begin
              state[s] <= SLOT_APPEND;
            end else if (retry_go[s]) begin
              state[s] <= SLOT_RETRY;
            end
          end
          SLOT_APPEND: begin
            if (append_done) begin
              state[s] <= SLOT_EMPTY;
            end
          end
          SLOT_WAKE, SLOT_RETRY: begin
            if (drain && drain_pick[s]) begin
              state[s] <= SLOT_EMPTY;
            end
          end
          default: begin
            state[s] <= SLOT_EMPTY;
          end
        endcase
      end
    end
  end

  // Credits and status
  assign leave = (appending & {SLOTS{append_done}}) | (drain_pick & {SLOTS{drain}});

  always_comb begin
    for (int c = 0; c < WAIT_PORTS; c++) begin
      credit[c] = leave[2*c] || leave[2*c + 1];
    end
  end

  assign stall = |live && !any_free;
  assign busy  = second_beat_expected || |occupied || check_valid;

endmodule
