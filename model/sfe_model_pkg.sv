// ============================================================================
// sfe_model_pkg.sv : transaction-level reference model of the wait engine
// ============================================================================

package sfe_model_pkg;

  // Buckets per bank follow the design's sizing parameter
  localparam int BUCKETS     = sfe_pkg::BUCKETS;
  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int FOLD_BITS   = 3 + BUCKET_BITS;

  // Predicate codes
  localparam logic [2:0] EQUAL            = 3'd0;
  localparam logic [2:0] NOT_EQUAL        = 3'd1;
  localparam logic [2:0] GREATER          = 3'd2;
  localparam logic [2:0] GREATER_OR_EQUAL = 3'd3;
  localparam logic [2:0] LESS             = 3'd4;
  localparam logic [2:0] LESS_OR_EQUAL    = 3'd5;

  // ==========================================================================
  // Field packing
  // ==========================================================================

  typedef struct {
    logic [43:0] address;
    logic [63:0] value;
    logic [2:0]  predicate;
    logic        size64;
    logic [15:0] queue_id;
  } wait_command_t;

  function automatic logic [127:0] pack_wait(wait_command_t command);
    logic [127:0] data;
    data = '0;
    data[43:0]    = command.address;
    data[107:44]  = command.value;
    data[110:108] = command.predicate;
    data[111]     = command.size64;
    data[127:112] = command.queue_id;
    return data;
  endfunction

  function automatic wait_command_t unpack_wait(logic [127:0] data);
    wait_command_t command;
    command.address   = data[43:0];
    command.value     = data[107:44];
    command.predicate = data[110:108];
    command.size64    = data[111];
    command.queue_id  = data[127:112];
    return command;
  endfunction

  function automatic logic [127:0] pack_release(logic [43:0] address, logic size64, logic [63:0] value);
    logic [127:0] data;
    data = '0;
    data[43:0]   = address;
    data[44]     = size64;
    data[127:64] = value;
    return data;
  endfunction

  // ==========================================================================
  // Hash and address construction
  // ==========================================================================

  function automatic logic [FOLD_BITS-1:0] fold_of(logic [43:0] address);
    logic [FOLD_BITS-1:0] folded;
    folded = '0;
    for (int i = 1; i < 44; i++) begin
      folded[(i - 1) % FOLD_BITS] ^= address[i];
    end
    return folded;
  endfunction

  function automatic int bank_of(logic [43:0] address);
    logic [FOLD_BITS-1:0] folded;
    folded = fold_of(address);
    return int'(folded[2:0]);
  endfunction

  function automatic longint word_of(logic [43:0] address);
    return longint'(address >> 1);
  endfunction

  // Field address in a chosen bank and bucket. The tag picks one of many such words.
  function automatic logic [43:0] make_address(int bank, int bucket, int tag, bit upper_half);
    logic [42:0]          word;
    logic [FOLD_BITS-1:0] wanted;
    logic [FOLD_BITS-1:0] high_fold;
    wanted    = FOLD_BITS'(((bucket % BUCKETS) << 3) | bank);
    word      = 43'(tag) << FOLD_BITS;
    high_fold = fold_of({word, 1'b0});
    word      = word | 43'(wanted ^ high_fold);
    return {word, upper_half};
  endfunction

  // ==========================================================================
  // Predicate
  // ==========================================================================

  function automatic bit satisfies(wait_command_t command, logic [63:0] word_value);
    logic [63:0] memory;
    logic [63:0] compare;
    if (command.size64) begin
      memory  = word_value;
      compare = command.value;
    end else begin
      memory  = command.address[0] ? {32'd0, word_value[63:32]} : {32'd0, word_value[31:0]};
      compare = {32'd0, command.value[31:0]};
    end
    case (command.predicate)
      EQUAL:            return memory == compare;
      NOT_EQUAL:        return memory != compare;
      GREATER:          return memory > compare;
      GREATER_OR_EQUAL: return memory >= compare;
      LESS:             return memory < compare;
      LESS_OR_EQUAL:    return memory <= compare;
      default:          return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  // One wait, from its handshake to its wake, its retry or a core reset.
  // The releases to a word are numbered from 1. handshake_cause is the
  // release that left the value seen at the handshake (0 for none), and
  // required_cause the first later release that satisfies the wait (-1
  // until there is one). first_cause is the first release to the word after
  // the handshake, which a retry needs unsatisfied.
  typedef struct {
    bit            parked;
    bit            retried;
    longint        order;
    longint        handshake_cycle;
    int            channel;
    wait_command_t command;
    longint        word;
    int            bank;
    bit            satisfied_at_handshake;
    int            handshake_cause;
    int            required_cause;
    longint        required_cycle;
    longint        wake_cycle;
    int            first_cause;
    bit            first_satisfied;
    longint        first_cycle;
    longint        retry_cycle;
    int            span;
  } wait_record_t;

  // Time in the engine of one wait of a bank, from its handshake to the
  // wake, retry or reset that ends it (-1 while open)
  typedef struct {
    int     bank;
    int     queue_id;
    longint start;
    longint finish;
    bit     retried;
  } span_t;

  typedef struct {
    longint deadline;
    int     queue_id;
    longint order;
  } deadline_t;

  // A delivered wake, with the range of its legal causes
  typedef struct {
    int     lowest;
    int     highest;
    longint order;
    longint handshake_cycle;
  } delivered_t;

  // A park reaches its bank within 18 cycles of its handshake. The order of
  // wakes from different releases is checked only for waits accepted at
  // least this long before the later release, since a park still in transit
  // is checked against the recent releases after the walk of a later one.
  localparam longint TRANSIT_CYCLES = 32;

  // Entries of a bank, all of which a retry needs taken
  localparam int BANK_ENTRIES = 128;

  class sfe_model;

    wait_record_t records [int];
    logic [63:0]  memory [longint];
    int           release_count [longint];
    int           parked_by_word [longint][$];
    deadline_t    deadlines [$];
    span_t        spans [$];
    int           retry_spans [$];

    // Wakes delivered on each word, and the handshake cycle of each release
    delivered_t   delivered [longint][$];
    longint       release_cycles [longint][$];

    longint       next_order;
    longint       wake_timeout;
    int           required_open;
    int           error_count;
    int           waits_seen;
    int           releases_seen;
    int           wakes_seen;
    int           retries_seen;

    function new();
      next_order    = 0;
      wake_timeout  = 2400;
      required_open = 0;
      error_count   = 0;
      waits_seen    = 0;
      releases_seen = 0;
      wakes_seen    = 0;
      retries_seen  = 0;
    endfunction

    function void report_error(longint cycle, string text);
      error_count++;
      if (error_count <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function logic [63:0] memory_word(longint word);
      if (memory.exists(word)) begin
        return memory[word];
      end
      return '0;
    endfunction

    // Core reset: every wait in the engine is dropped without a wake
    function void reset(longint cycle = 0);
      foreach (records[queue_id]) begin
        if (records[queue_id].parked) begin
          spans[records[queue_id].span].finish = cycle;
        end
        records[queue_id].parked = 1'b0;
      end
      parked_by_word.delete();
      deadlines.delete();
      delivered.delete();
      required_open = 0;
    endfunction

    function void wait_handshake(longint cycle, int channel, logic [127:0] data);
      wait_record_t record;
      int           queue_id;
      record.command = unpack_wait(data);
      queue_id          = int'(record.command.queue_id);
      if (records.exists(queue_id) && records[queue_id].parked) begin
        report_error(cycle, $sformatf("second wait of queue 0x%04h", queue_id));
        if (records[queue_id].required_cause >= 0) begin
          required_open--;
        end
      end
      record.parked          = 1'b1;
      record.retried         = 1'b0;
      record.order           = next_order;
      record.handshake_cycle = cycle;
      record.channel         = channel;
      record.word            = word_of(record.command.address);
      record.bank            = bank_of(record.command.address);
      record.handshake_cause = release_count.exists(record.word) ? release_count[record.word] : 0;
      record.satisfied_at_handshake = satisfies(record.command, memory_word(record.word));
      record.required_cause  = -1;
      record.required_cycle  = -1;
      record.wake_cycle      = -1;
      record.first_cause     = 0;
      record.first_satisfied = 1'b0;
      record.first_cycle     = -1;
      record.retry_cycle     = -1;
      record.span            = spans.size();
      spans.push_back('{bank: record.bank, queue_id: queue_id, start: cycle, finish: -1, retried: 1'b0});
      next_order++;
      waits_seen++;
      records[queue_id] = record;
      parked_by_word[record.word].push_back(queue_id);
    endfunction

    function void release_handshake(longint cycle, int channel, logic [127:0] data);
      longint      word;
      logic [63:0] value;
      int          cause;
      int          kept [$];
      int          waiting [$];
      word  = word_of(data[43:0]);
      value = data[127:64];
      cause = release_count.exists(word) ? release_count[word] + 1 : 1;
      release_count[word] = cause;
      release_cycles[word].push_back(cycle);
      memory[word] = value;
      releases_seen++;
      if (!parked_by_word.exists(word)) begin
        return;
      end

      // Stale list entries are dropped on the way
      waiting = parked_by_word[word];
      foreach (waiting[i]) begin
        int queue_id;
        queue_id = waiting[i];
        if (!records.exists(queue_id) || !records[queue_id].parked || records[queue_id].word != word) begin
          continue;
        end
        kept.push_back(queue_id);
        if (records[queue_id].first_cause == 0) begin
          records[queue_id].first_cause     = cause;
          records[queue_id].first_satisfied = satisfies(records[queue_id].command, value);
          records[queue_id].first_cycle     = cycle;
        end
        if (records[queue_id].required_cause < 0 && satisfies(records[queue_id].command, value)) begin
          records[queue_id].required_cause = cause;
          records[queue_id].required_cycle = cycle;
          required_open++;
          deadlines.push_back('{deadline: cycle + wake_timeout, queue_id: queue_id, order: records[queue_id].order});
        end
      end
      parked_by_word[word] = kept;
    endfunction

    // A later wake against one delivered before it on the same word. One
    // release wakes its waiters in handshake order, and an earlier release
    // wakes before a later one unless the wait came within TRANSIT_CYCLES of
    // the later release.
    function bit out_of_order(longint word, int lowest, int highest, longint order, longint handshake_cycle,
                              delivered_t earlier);
      int causes [2];
      int earlier_causes [2];
      causes         = '{lowest, highest};
      earlier_causes = '{earlier.lowest, earlier.highest};
      foreach (causes[i]) begin
        foreach (earlier_causes[j]) begin
          if (causes[i] > earlier_causes[j]) begin
            return 1'b0;
          end
          if (causes[i] == earlier_causes[j] && order > earlier.order) begin
            return 1'b0;
          end
          if (causes[i] < earlier_causes[j] &&
              handshake_cycle + TRANSIT_CYCLES > release_cycles[word][earlier_causes[j] - 1]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void wake_handshake(longint cycle, int channel, logic [15:0] wake_queue);
      int         queue_id;
      int         lowest;
      int         highest;
      longint     word;
      delivered_t earlier_wakes [$];
      queue_id = int'(wake_queue);
      wakes_seen++;
      if (!records.exists(queue_id) || !records[queue_id].parked) begin
        report_error(cycle, $sformatf("wake%0d of queue 0x%04h, which has no wait in the engine", channel, queue_id));
        return;
      end
      word = records[queue_id].word;
      if (records[queue_id].bank / 4 != channel) begin
        report_error(cycle, $sformatf("wake of queue 0x%04h (bank %0d) on wake%0d", queue_id, records[queue_id].bank, channel));
      end

      // Legal causes
      if (records[queue_id].satisfied_at_handshake) begin
        lowest = records[queue_id].handshake_cause;
      end else begin
        lowest = records[queue_id].required_cause;
      end
      highest = records[queue_id].required_cause >= 0 ? records[queue_id].required_cause : records[queue_id].handshake_cause;
      if (!records[queue_id].satisfied_at_handshake && records[queue_id].required_cause < 0) begin
        report_error(cycle, $sformatf("wake of queue 0x%04h (wait%0d at cycle %0d), but word 0x%0h never satisfied it (value 0x%016h)",
                                      queue_id, records[queue_id].channel, records[queue_id].handshake_cycle, word,
                                      memory_word(word)));
      end else begin
        // A wake may stand for either of its legal causes, so it is out of
        // order only if every choice of causes puts it out of order.
        earlier_wakes = delivered[word];
        foreach (earlier_wakes[i]) begin
          if (out_of_order(word, lowest, highest, records[queue_id].order, records[queue_id].handshake_cycle,
                           earlier_wakes[i])) begin
            report_error(cycle, $sformatf("wake of queue 0x%04h (wait%0d at cycle %0d) on word 0x%0h out of order",
                                          queue_id, records[queue_id].channel, records[queue_id].handshake_cycle, word));
            break;
          end
        end
        delivered[word].push_back('{lowest: lowest, highest: highest, order: records[queue_id].order,
                                    handshake_cycle: records[queue_id].handshake_cycle});
      end

      if (records[queue_id].required_cause >= 0) begin
        required_open--;
      end
      records[queue_id].parked     = 1'b0;
      records[queue_id].wake_cycle = cycle;
      spans[records[queue_id].span].finish = cycle;
    endfunction

    // A retry ends the wait without a wake. It needs a release to the word
    // after the handshake whose value did not satisfy the wait, and a full
    // bank, which final_check judges once every span is known.
    function bit retry_handshake(longint cycle, int channel, int queue_id);
      wait_record_t record;
      retries_seen++;
      if (!records.exists(queue_id) || !records[queue_id].parked) begin
        report_error(cycle, $sformatf("retry on wake%0d of queue 0x%04h, which has no wait in the engine", channel, queue_id));
        return 1'b0;
      end
      record = records[queue_id];
      if (record.bank / 4 != channel) begin
        report_error(cycle, $sformatf("retry of queue 0x%04h (bank %0d) on wake%0d", queue_id, record.bank, channel));
      end
      if (record.first_cause == 0) begin
        report_error(cycle, $sformatf("retry of queue 0x%04h (wait%0d at cycle %0d) before any release to word 0x%0h followed its wait",
                                      queue_id, record.channel, record.handshake_cycle, record.word));
      end else if (record.first_satisfied) begin
        report_error(cycle, $sformatf("retry of queue 0x%04h (wait%0d at cycle %0d), whose first release at cycle %0d satisfied it",
                                      queue_id, record.channel, record.handshake_cycle, record.first_cycle));
      end
      if (record.required_cause >= 0) begin
        required_open--;
      end
      records[queue_id].parked      = 1'b0;
      records[queue_id].retried     = 1'b1;
      records[queue_id].retry_cycle = cycle;
      spans[record.span].finish     = cycle;
      spans[record.span].retried    = 1'b1;
      retry_spans.push_back(record.span);
      return 1'b1;
    endfunction

    // A bank has no free entry only while 128 waits hold one. A wait holds
    // its entry at most from the cycle after its handshake until the cycle
    // before its wake is delivered, and a retried wait never held one. The
    // count may therefore include waits in transit, waits woken from the
    // recent releases and wakes not yet delivered, but no retried wait.
    function int most_entries_held(int bank, int except, longint first, longint last);
      longint starts [$];
      longint finishes [$];
      int     most;
      int     started;
      int     finished;
      foreach (spans[i]) begin
        if (spans[i].bank == bank && i != except && !spans[i].retried) begin
          starts.push_back(spans[i].start + 1);
          if (spans[i].finish >= 0) begin
            finishes.push_back(spans[i].finish);
          end
        end
      end
      starts.sort();
      finishes.sort();

      // Sweep both lists in time order from the first cycle of the range
      started  = 0;
      finished = 0;
      while (started < starts.size() && starts[started] <= first) begin
        started++;
      end
      while (finished < finishes.size() && finishes[finished] <= first) begin
        finished++;
      end
      most = started - finished;
      forever begin
        longint at;
        if (started < starts.size()) begin
          at = starts[started];
        end else begin
          break;
        end
        if (finished < finishes.size() && finishes[finished] < at) begin
          at = finishes[finished];
        end
        if (at > last) begin
          break;
        end
        while (started < starts.size() && starts[started] == at) begin
          started++;
        end
        while (finished < finishes.size() && finishes[finished] == at) begin
          finished++;
        end
        most = started - finished > most ? started - finished : most;
      end
      return most;
    endfunction

    // A retry must leave within the wake bound of the later of the release
    // that let it be decided and the park that took the bank's last free
    // entry. That park came no later than the last other wait of the bank,
    // which is taken instead, so the limit found is never too tight.
    function longint retry_reference(int queue_id, longint cycle);
      longint reference;
      if (!records.exists(queue_id) || !records[queue_id].parked || records[queue_id].first_cause == 0) begin
        return -1;
      end
      reference = records[queue_id].first_cycle;
      foreach (spans[i]) begin
        if (spans[i].bank == records[queue_id].bank && i != records[queue_id].span && spans[i].start < cycle &&
            spans[i].start > reference) begin
          reference = spans[i].start;
        end
      end
      return reference;
    endfunction

    function void check_retries(longint cycle);
      foreach (retry_spans[i]) begin
        span_t retry;
        int    held;
        retry = spans[retry_spans[i]];
        held  = most_entries_held(retry.bank, retry_spans[i], retry.start + 1, retry.finish - 1);
        if (held < BANK_ENTRIES) begin
          report_error(cycle, $sformatf("retry of queue 0x%04h at cycle %0d (wait at cycle %0d) while bank %0d held at most %0d other waits",
                                        retry.queue_id, retry.finish, retry.start, retry.bank, held));
        end
      end
    endfunction

    // Required wakes past their deadline
    function void check_deadlines(longint cycle);
      while (deadlines.size() > 0 && deadlines[0].deadline <= cycle) begin
        deadline_t head;
        head = deadlines.pop_front();
        if (records.exists(head.queue_id) && records[head.queue_id].parked && records[head.queue_id].order == head.order) begin
          report_error(cycle, $sformatf("required wake of queue 0x%04h missing since the release at cycle %0d",
                                        head.queue_id, records[head.queue_id].required_cycle));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function bit satisfied_at_handshake(int queue_id);
      return records.exists(queue_id) && records[queue_id].satisfied_at_handshake;
    endfunction

    function bit is_parked(int queue_id);
      return records.exists(queue_id) && records[queue_id].parked;
    endfunction

    function bit was_woken(int queue_id);
      return records.exists(queue_id) && !records[queue_id].parked && records[queue_id].wake_cycle >= 0;
    endfunction

    function bit was_retried(int queue_id);
      return records.exists(queue_id) && records[queue_id].retried;
    endfunction

    // A wake would be legal now
    function bit may_wake(int queue_id);
      return records.exists(queue_id) && records[queue_id].parked &&
             (records[queue_id].satisfied_at_handshake || records[queue_id].required_cause >= 0);
    endfunction

    // A retry would pass the checks that do not wait for the end of the run
    function bit may_retry(int queue_id);
      return records.exists(queue_id) && records[queue_id].parked && records[queue_id].first_cause > 0 &&
             !records[queue_id].first_satisfied;
    endfunction

    function longint wake_cycle_of(int queue_id);
      return records.exists(queue_id) ? records[queue_id].wake_cycle : -1;
    endfunction

    // Kept as a count, since settle asks for it every eight cycles
    function int outstanding_required();
      return required_open;
    endfunction

    function int parked_in_bank(int bank);
      int count;
      count = 0;
      foreach (records[queue_id]) begin
        if (records[queue_id].parked && records[queue_id].bank == bank) begin
          count++;
        end
      end
      return count;
    endfunction

    function void final_check(longint cycle);
      check_retries(cycle);
      foreach (records[queue_id]) begin
        if (records[queue_id].parked && records[queue_id].required_cause >= 0) begin
          report_error(cycle, $sformatf("required wake of queue 0x%04h never delivered (release at cycle %0d)",
                                        queue_id, records[queue_id].required_cycle));
        end
      end
    endfunction

  endclass

endpackage
