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
         sfe_pkg::bucket_of;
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

  // Walk engine
  input  logic                    engine_busy,
  input  logic [BUCKET_WIDTH-1:0] walk_bucket,
  input  logic                    any_free,
  output logic [BUCKETS-1:0]      blocked_buckets,
  output logic                    check_hold,
  output logic                    wake_pending,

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
  output logic                    arrived,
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
    SLOT_WAKE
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
  logic [SLOTS-1:0]              beat_slot;
  logic [SLOTS-1:0]              first_slot;
  logic [SLOTS-1:0]              second_slot;
  logic [SLOTS-1:0]              bucket_match;

  logic [SLOTS-1:0]              occupied;
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              live;
  logic [SLOTS-1:0]              appending;
  logic [SLOTS-1:0]              waking;
  logic [SLOTS-1:0]              ready;
  logic [SLOTS-1:0]              release_equal;
  logic [SLOTS-1:0]              release_satisfied;
  logic [SLOTS-1:0]              live_hit;

  logic                          check_valid;
  logic [SEQ_BITS-1:0]           check_distance;
  logic                          check_ready;
  logic                          check_pass;
  logic [SLOTS-1:0]              wait_next;
  logic [SLOTS-1:0]              candidate;
  logic [ADDR_BITS-1:0]          candidate_address;
  logic [VALUE_BITS-1:0]         candidate_value;
  logic [2:0]                    candidate_predicate;
  logic                          candidate_size;
  logic [SEQ_BITS-1:0]           candidate_stamp;
  logic [VALUE_BITS-1:0]         beat_value;
  logic [SEQ_BITS-1:0]           beat_stamp;

  logic [SLOTS-1:0]              eligible;
  logic [SLOTS-1:0]              append_pick;
  logic [SLOTS-1:0]              drain_pick;
  logic [SLOTS-1:0]              leave;

  // Park bus beats
  // A park is two consecutive beats. The first one claims a free slot of its wait channel.
  assign first_beat   = park_valid && !second_beat_expected;
  assign second_beat  = park_valid && second_beat_expected;
  assign beat_channel = park_data[PARK0_CHANNEL_LSB +: 2];
  assign beat_bucket  = bucket_of(park_data[PARK0_ADDR_LSB +: ADDR_BITS]);
  assign beat_value   = park_data[PARK1_VALUE_LSB +: VALUE_BITS];
  assign beat_stamp   = park_data[PARK1_STAMP_LSB +: SEQ_BITS];
  assign second_slot  = second_beat ? beat_slot : '0;
  assign arrived      = second_beat;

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
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (first_slot[s]) begin
        address[s]   <= park_data[PARK0_ADDR_LSB +: ADDR_BITS];
        queue[s]     <= park_data[PARK0_QUEUE_LSB +: QUEUE_BITS];
        predicate[s] <= park_data[PARK0_PRED_LSB +: 3];
        size[s]      <= park_data[PARK0_SIZE_BIT];
        bucket[s]    <= beat_bucket;
      end
      if (second_slot[s]) begin
        value[s] <= beat_value;
        stamp[s] <= beat_stamp;
      end
    end
  end

  // Arrival order
  // A new slot is younger than every occupied slot. Its column is cleared in every other row,
  // because a slot that is used again is younger than the ones it once preceded.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bucket_match[s] = bucket[s] == beat_bucket;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (first_slot[s]) begin
        ahead[s]       <= occupied;
        same_bucket[s] <= occupied & bucket_match;
      end else begin
        ahead[s]       <= ahead[s] & ~first_slot;
        same_bucket[s] <= same_bucket[s] & ~first_slot;
      end
    end
  end

  // Slot state decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SEQ_BITS-1:0] distance;
      occupied[s]  = state[s] != SLOT_EMPTY;
      waiting[s]   = state[s] == SLOT_WAIT;
      live[s]      = state[s] == SLOT_LIVE;
      appending[s] = state[s] == SLOT_APPEND;
      waking[s]    = state[s] == SLOT_WAKE;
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

  // Check candidate
  // The oldest waiting slot is loaded into the check register every cycle, ready or not. A
  // younger park never has an earlier stamp, so when the oldest is not ready none is. A park
  // completing on the bus is younger than every waiting slot and is chosen only when none waits,
  // which keeps the late park_valid at the last multiplexer.
  assign check_distance = processed_next - check_stamp;
  assign check_ready    = check_distance <= SEQ_BITS'(RRB_DEPTH);
  assign check_pass     = check_valid && check_ready;
  assign check_go       = check_pass;

  assign wait_next = waiting & ~(check_pass ? check_slot : '0);
  assign candidate = (|wait_next) ? oldest(wait_next, ahead) : second_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= |wait_next || second_beat;
    end
  end

  always_comb begin
    candidate_address   = '0;
    candidate_value     = '0;
    candidate_predicate = '0;
    candidate_size      = 1'b0;
    candidate_stamp     = '0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate_address   = candidate_address | ({ADDR_BITS{candidate[s]}} & address[s]);
      candidate_value     = candidate_value | ({VALUE_BITS{candidate[s]}} & (second_slot[s] ? beat_value : value[s]));
      candidate_predicate = candidate_predicate | ({3{candidate[s]}} & predicate[s]);
      candidate_size      = candidate_size | (candidate[s] & size[s]);
      candidate_stamp     = candidate_stamp | ({SEQ_BITS{candidate[s]}} & (second_slot[s] ? beat_stamp : stamp[s]));
    end
  end

  always_ff @(posedge clk) begin
    check_slot      <= candidate;
    check_address   <= candidate_address;
    check_value     <= candidate_value;
    check_predicate <= candidate_predicate;
    check_size      <= candidate_size;
    check_stamp     <= candidate_stamp;
  end

  assign check_release_equal     = |(check_slot & release_equal);
  assign check_release_satisfied = |(check_slot & release_satisfied);

  // Release hold
  // A ready park must be checked before the bank takes another release, or that release could
  // push a post-stamp entry out of the buffer before the check reads it.
  assign check_hold = |(waiting & ready & ~(check_valid ? check_slot : '0));

  // Append candidate
  // A park appends only behind every older park of its bucket and never into a bucket under walk.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = live[s]
                 && any_free
                 && !(|(same_bucket[s] & occupied))
                 && !(engine_busy && bucket[s] == walk_bucket);
    end
  end

  assign append_pick      = oldest(eligible, ahead);
  assign append_candidate = |eligible;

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
  // A live park that can take an entry appends before the next release to its bucket.
  always_comb begin
    blocked_buckets = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((live[s] && any_free) || appending[s]) begin
        blocked_buckets[bucket[s]] = 1'b1;
      end
    end
  end

  // Matched parks
  assign wake_pending = |waking;
  assign drain_pick   = oldest(waking, ahead);

  always_comb begin
    drain_queue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_queue = drain_queue | ({QUEUE_BITS{drain_pick[s]}} & queue[s]);
    end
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
            if (live_hit[s] || (result_valid && result_slot[s] && result_hit)) begin
              state[s] <= SLOT_WAKE;
            end else if (result_valid && result_slot[s]) begin
              state[s] <= SLOT_LIVE;
            end
          end
          SLOT_LIVE: begin
            if (live_hit[s]) begin
              state[s] <= SLOT_WAKE;
            end else if (append_start && append_pick[s]) begin
              state[s] <= SLOT_APPEND;
            end
          end
          SLOT_APPEND: begin
            if (append_done) begin
              state[s] <= SLOT_EMPTY;
            end
          end
          SLOT_WAKE: begin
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
