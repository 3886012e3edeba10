// ============================================================================
// sfe_bank_buckets_tb.sv : bank parks and wakes at each bucket count
// ============================================================================

module sfe_bank_buckets_tb #(
  parameter int BUCKETS = 128
);

  import sfe_pkg::*;

  localparam int     BUCKET_WIDTH    = $clog2(BUCKETS);
  localparam int     FOLD            = BANK_BITS + BUCKET_WIDTH;
  localparam int     WAKE_LIMIT      = 100;
  localparam longint WATCHDOG_CYCLES = 100000;

  typedef struct {
    logic [42:0] word;
    logic [63:0] value;
    int          queue_id;
  } park_t;

  typedef struct {
    logic [42:0] word;
    logic [63:0] value;
  } release_t;

  // A parked wait, with the cycle of the first release that satisfies it
  // and of its wake (-1 for none yet)
  typedef struct {
    logic [42:0] word;
    logic [63:0] value;
    longint      release_cycle;
    longint      wake_cycle;
  } waiter_t;

  // ==========================================================================
  // Clock and bank
  // ==========================================================================

  logic clk;
  logic rst_n;
  real  period_ns;
  int   half_high_ps;
  int   half_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    half_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    half_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - half_high_ps;
    clk = 1'b0;
    forever begin
      #(half_low_ps * 1ps);
      clk = 1'b1;
      #(half_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  logic                    park_valid;
  logic [PARK_BITS-1:0]    park_data;
  logic [WAIT_PORTS-1:0]   park_credit;
  logic                    wake_valid;
  logic [QUEUE_BITS-1:0]   wake_queue;
  logic                    wake_pop;
  logic [7:0]              stat_occupancy;
  logic                    stat_stall;
  logic                    rel_valid;
  logic [ADDR_BITS-1:1]    rel_addr;
  logic [BUCKET_WIDTH-1:0] rel_bucket;
  logic [VALUE_BITS-1:0]   rel_value;
  logic [SEQ_BITS-1:0]     rel_seq;
  logic                    rel_credit;
  logic [3:0]              scan_out;

  sfe_bank #(
    .BUCKETS (BUCKETS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .park_valid     (park_valid),
    .park_data      (park_data),
    .park_credit    (park_credit),
    .wake_valid     (wake_valid),
    .wake_queue     (wake_queue),
    .wake_pop       (wake_pop),
    .stat_occupancy (stat_occupancy),
    .stat_stall     (stat_stall),
    .rel_valid      (rel_valid),
    .rel_addr       (rel_addr),
    .rel_bucket     (rel_bucket),
    .rel_value      (rel_value),
    .rel_seq        (rel_seq),
    .rel_credit     (rel_credit)
  );

  // The collector takes every wake as it appears
  assign wake_pop = wake_valid;

  // ==========================================================================
  // Hash
  // ==========================================================================

  // Word address bit j goes to fold bit j mod FOLD
  function automatic logic [FOLD-1:0] fold_of(logic [42:0] word);
    logic [FOLD-1:0] folded;
    folded = '0;
    for (int j = 0; j < 43; j++) begin
      folded[j % FOLD] ^= word[j];
    end
    return folded;
  endfunction

  function automatic int bucket_of(logic [42:0] word);
    return int'(fold_of(word) >> BANK_BITS);
  endfunction

  // A word in the given bucket of bank 5, picked by the tag
  function automatic logic [42:0] word_in_bucket(int bucket, logic [31:0] tag);
    logic [42:0]     word;
    logic [FOLD-1:0] wanted;
    wanted = FOLD'((bucket << BANK_BITS) | 5);
    word   = 43'(tag) << FOLD;
    return word | 43'(wanted ^ fold_of(word));
  endfunction

  // ==========================================================================
  // Park and release buses
  // ==========================================================================

  longint                cycle;
  int                    errors;
  park_t                 parks [$];
  release_t              releases [$];
  waiter_t               waiters [int];
  int                    park_slots [WAIT_PORTS];
  int                    release_credits;
  logic [WAIT_PORTS-1:0] park_returned;
  logic                  release_returned;
  int                    releases_sent;
  int                    parks_sent;
  int                    wakes_seen;
  bit                    second_beat;
  park_t                 current;
  int                    current_stamp;

  initial begin
    cycle      = 0;
    errors     = 0;
    parks_sent = 0;
    wakes_seen = 0;
    park_valid = 1'b0;
    park_data  = '0;
    rel_valid  = 1'b0;
    rel_addr   = '0;
    rel_bucket = '0;
    rel_value  = '0;
    rel_seq    = '0;
    rst_n      = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: BUCKETS=%0d: %s", cycle, BUCKETS, text);
    end
  endfunction

  function automatic logic [PARK_BITS-1:0] first_beat_of(park_t park, int channel);
    logic [PARK_BITS-1:0] beat;
    beat = '0;
    beat[PARK0_ADDR_LSB +: ADDR_BITS]   = {park.word, 1'b0};
    beat[PARK0_QUEUE_LSB +: QUEUE_BITS] = QUEUE_BITS'(park.queue_id);
    beat[PARK0_PRED_LSB +: 3]           = PRED_EQ;
    beat[PARK0_SIZE_BIT]                = 1'b1;
    beat[PARK0_CHANNEL_LSB +: 2]        = 2'(channel);
    return beat;
  endfunction

  function automatic logic [PARK_BITS-1:0] second_beat_of(park_t park, int stamp);
    logic [PARK_BITS-1:0] beat;
    beat = '0;
    beat[PARK1_VALUE_LSB +: VALUE_BITS] = park.value;
    beat[PARK1_STAMP_LSB +: SEQ_BITS]   = SEQ_BITS'(stamp);
    return beat;
  endfunction

  // The bus registers stand in for the routers' own. Returned slots and
  // credits count from the cycle after their pulse, as the routers register
  // them. Parks use the four wait channels in turn, and a park's stamp is
  // the count of releases sent before it.
  always @(posedge clk) begin : buses
    cycle = cycle + 1;
    if (!rst_n) begin
      park_valid       <= 1'b0;
      rel_valid        <= 1'b0;
      park_slots       = '{default: 2};
      release_credits  = 4;
      park_returned    = '0;
      release_returned = 1'b0;
      releases_sent    = 0;
      second_beat      = 1'b0;
    end else begin
      for (int channel = 0; channel < WAIT_PORTS; channel++) begin
        park_slots[channel] += int'(park_returned[channel]);
      end
      release_credits += int'(release_returned);
      park_returned    = park_credit;
      release_returned = rel_credit;

      // Park bus, beat 1 right after beat 0
      if (second_beat) begin
        park_valid  <= 1'b1;
        park_data   <= second_beat_of(current, current_stamp);
        second_beat = 1'b0;
      end else if (parks.size() > 0 && park_slots[parks_sent % WAIT_PORTS] > 0) begin
        current       = parks.pop_front();
        current_stamp = releases_sent;
        park_slots[parks_sent % WAIT_PORTS]--;
        park_valid  <= 1'b1;
        park_data   <= first_beat_of(current, parks_sent % WAIT_PORTS);
        parks_sent++;
        second_beat = 1'b1;
        waiters[current.queue_id] = '{word: current.word, value: current.value, release_cycle: -1, wake_cycle: -1};
      end else begin
        park_valid <= 1'b0;
      end

      // Release bus
      if (releases.size() > 0 && release_credits > 0) begin
        release_t item;
        item = releases.pop_front();
        rel_valid  <= 1'b1;
        rel_addr   <= item.word;
        rel_bucket <= BUCKET_WIDTH'(bucket_of(item.word));
        rel_value  <= item.value;
        rel_seq    <= SEQ_BITS'(releases_sent);
        releases_sent++;
        release_credits--;
        foreach (waiters[queue_id]) begin
          if (waiters[queue_id].word == item.word && waiters[queue_id].value == item.value &&
              waiters[queue_id].release_cycle < 0) begin
            waiters[queue_id].release_cycle = cycle;
          end
        end
      end else begin
        rel_valid <= 1'b0;
      end
    end
  end

  // Wakes
  always @(posedge clk) begin : wakes
    if (rst_n && wake_valid) begin
      int queue_id;
      queue_id = int'(wake_queue);
      if (!waiters.exists(queue_id)) begin
        fail($sformatf("wake of queue 0x%04h, which has no wait", queue_id));
      end else if (waiters[queue_id].wake_cycle >= 0) begin
        fail($sformatf("second wake of queue 0x%04h", queue_id));
      end else if (waiters[queue_id].release_cycle < 0) begin
        fail($sformatf("wake of queue 0x%04h on word 0x%011h before a release satisfied it", queue_id,
                       waiters[queue_id].word));
      end else begin
        waiters[queue_id].wake_cycle = cycle;
        wakes_seen++;
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_occupancy(input int count, input int limit, input string text);
    for (int waited = 0; waited < limit && stat_occupancy != 8'(count); waited++) begin
      step(1);
    end
    if (stat_occupancy != 8'(count)) begin
      fail($sformatf("%s: stat_occupancy %0d, expected %0d", text, stat_occupancy, count));
    end
  endtask

  // Every wait that a release satisfied must be woken within WAKE_LIMIT
  // cycles of that release
  task automatic expect_wakes(input string text);
    bit open;
    do begin
      step(1);
      open = releases.size() > 0;
      foreach (waiters[queue_id]) begin
        if (waiters[queue_id].release_cycle >= 0 && waiters[queue_id].wake_cycle < 0 &&
            cycle - waiters[queue_id].release_cycle <= WAKE_LIMIT) begin
          open = 1'b1;
        end
      end
    end while (open);
    foreach (waiters[queue_id]) begin
      if (waiters[queue_id].release_cycle >= 0 && waiters[queue_id].wake_cycle < 0) begin
        fail($sformatf("%s: queue 0x%04h on word 0x%011h (bucket %0d) not woken %0d cycles after its release",
                       text, queue_id, waiters[queue_id].word, bucket_of(waiters[queue_id].word),
                       cycle - waiters[queue_id].release_cycle));
      end else if (waiters[queue_id].wake_cycle - waiters[queue_id].release_cycle > WAKE_LIMIT) begin
        fail($sformatf("%s: queue 0x%04h woken %0d cycles after its release", text, queue_id,
                       waiters[queue_id].wake_cycle - waiters[queue_id].release_cycle));
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A word whose bucket differs between a fold of 9 and of 10 bits
  task automatic single_word_case();
    logic [42:0] word;
    string       label;

    word  = 43'h6ED_F021_C0B5;
    label = $sformatf("word 0x%011h in bucket %0d", word, bucket_of(word));
    $display("CASE %s", label);
    parks.push_back('{word: word, value: 64'h0123_4567_89AB_CDEF, queue_id: 1});
    expect_occupancy(1, 200, {label, ", parked"});
    releases.push_back('{word: word, value: 64'h0123_4567_89AB_CDEF});
    expect_wakes(label);
    expect_occupancy(0, 200, {label, ", woken"});
  endtask

  // One waiter in every bucket. A release of another value to each word
  // wakes nothing, and then a release of its own value wakes it.
  task automatic bucket_sweep();
    logic [42:0] words [$];

    $display("CASE one waiter in each of the %0d buckets", BUCKETS);
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      words.push_back(word_in_bucket(bucket, 32'h9E37_79B9 * 32'(bucket + 1)));
      parks.push_back('{word: words[bucket], value: 64'(1000 + bucket), queue_id: 'h100 + bucket});
    end
    expect_occupancy(BUCKETS, 4000, "one waiter in each bucket, parked");

    foreach (words[bucket]) begin
      releases.push_back('{word: words[bucket], value: 64'(2000 + bucket)});
    end
    expect_wakes("one waiter in each bucket, other values");
    expect_occupancy(BUCKETS, 200, "one waiter in each bucket, after other values");

    foreach (words[bucket]) begin
      releases.push_back('{word: words[bucket], value: 64'(1000 + bucket)});
    end
    expect_wakes("one waiter in each bucket");
    expect_occupancy(0, 400, "one waiter in each bucket, woken");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each case starts from a reset bank, so that a waiter left behind by one
  // case does not fill the bank for the next
  task automatic reset_bank();
    rst_n = 1'b0;
    waiters.delete();
    step(8);
    rst_n = 1'b1;
    step(20);
  endtask

  initial begin : main
    $display("RUN bank BUCKETS=%0d", BUCKETS);
    reset_bank();
    single_word_case();
    reset_bank();
    bucket_sweep();

    $display("RESULT cycles %0d parks %0d wakes %0d errors %0d", cycle, parks_sent, wakes_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
