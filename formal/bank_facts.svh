// ============================================================================
// bank_facts.svh : reachable states and rest values of the gold bank
// ============================================================================

// The including module declares gold, SLOTS, first_cycle, reset_before and
// reset_cycles, and defines FACT as assert where these are proved.

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every edge in reset clears the walk, the release queue and the bucket
  // table, whose valid bits are looked up by an arriving release.
  always_comb begin
    `FACT (reset_cycles <= 3'd4);
    `FACT (reset_before == (reset_cycles != '0));
    if (reset_before) begin
      `FACT (!gold.u_walk.entry_valid);
      `FACT (gold.u_walk.idle);
      `FACT (!gold.u_release_queue.stored);
      `FACT (gold.u_bucket_table.valid == '0);
    end
  end

  // Park queue registers cleared with them
  always_comb begin
    if (reset_before) begin
      `FACT (gold.u_park_queue.occupied == '0);
      `FACT (!gold.u_park_queue.second_beat_expected);
      `FACT (!gold.u_park_queue.check_valid);
    end
  end

  // ==========================================================================
  // Gate
  // ==========================================================================

  // A closed gate freezes the bank, so work is only ever found after a cycle
  // with the gate open.
  logic gate_before = 1'b0;
  logic at_rest;

  always_ff @(posedge clk) begin
    gate_before <= gold.bank_clock;
  end

  assign at_rest = !first_cycle && !gold.activity;

  always_comb begin
    if (!first_cycle && gold.activity) begin
      `FACT (gate_before);
    end
  end

  // ==========================================================================
  // Walk and flags
  // ==========================================================================

  // Walk steps alternate between a read and its entry. The start flag stays
  // low from the walk's second cycle to its last step and in a park write.
  always_comb begin
    if (!first_cycle) begin
      if (gold.u_walk.entry_valid || gold.u_walk.read_pending) begin
        `FACT (!gold.u_walk.idle);
      end
      if (!gold.u_walk.idle) begin
        `FACT (gold.u_walk.entry_valid != gold.u_walk.read_pending);
      end
      if (gold.u_walk.walk_fresh) begin
        `FACT (!gold.u_walk.idle && gold.u_walk.read_pending);
      end
      if (!gold.u_walk.idle && !gold.u_walk.walk_fresh) begin
        `FACT (!gold.u_walk.start_held);
      end
      if (gold.u_append.write) begin
        `FACT (!gold.u_walk.start_held);
      end
    end
  end

  // Flags that outlast their cause by a cycle, each beside a register that
  // keeps the gate open meanwhile
  always_comb begin
    if (!first_cycle) begin
      if (gold.u_free_map.free_held || gold.u_wake_queue.load_held) begin
        `FACT (gold.u_wake_queue.head_valid);
      end
      if (gold.u_park_queue.beat_hold) begin
        `FACT (gold.u_park_queue.check_valid);
      end
      if (gold.u_append.write) begin
        `FACT (|(gold.u_park_queue.appending | gold.u_park_queue.waking));
      end
      `FACT (gold.u_release_queue.stored == (gold.u_release_queue.count != '0));
    end
  end

  // ==========================================================================
  // Park queue
  // ==========================================================================

  // Park bus beats
  logic [SLOTS-1:0] beat_slot;

  assign beat_slot = gold.u_park_queue.beat_slot;

  always_comb begin
    if (!first_cycle) begin
      if (gold.u_park_queue.filling != '0) begin
        `FACT (gold.u_park_queue.second_beat_expected);
        `FACT (gold.u_park_queue.filling == beat_slot);
      end
      if (gold.u_park_queue.second_beat_expected) begin
        `FACT (beat_slot != '0 && (beat_slot & (beat_slot - SLOTS'(1))) == '0);
      end
    end
  end

  // The check slot is loaded in every cycle, so it is empty without a check
  // from the second reset edge on.
  logic [SLOTS-1:0] check_slot;

  assign check_slot = gold.u_park_queue.check_slot;

  always_comb begin
    if (!first_cycle && reset_cycles != 3'd1) begin
      if (gold.u_park_queue.check_valid) begin
        `FACT (check_slot != '0 && (check_slot & (check_slot - SLOTS'(1))) == '0);
      end else begin
        `FACT (check_slot == '0);
      end
    end
  end

  // Arrival order, a strict total order over the slots past their first beat.
  // Without it the oldest of a set can be empty, and an append could start
  // with no slot to write.
  logic [SLOTS-1:0] ordered;

  assign ordered = gold.u_park_queue.occupied & ~gold.u_park_queue.filling;

  always_comb begin
    if (!first_cycle) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = 0; t < SLOTS; t++) begin
          if (ordered[s] && ordered[t]) begin
            if (s == t) begin
              `FACT (!gold.u_park_queue.ahead[s][t]);
            end else begin
              `FACT (gold.u_park_queue.ahead[s][t] != gold.u_park_queue.ahead[t][s]);
            end
            for (int u = 0; u < SLOTS; u++) begin
              if (ordered[u] && gold.u_park_queue.ahead[s][t] && gold.u_park_queue.ahead[t][u]) begin
                `FACT (gold.u_park_queue.ahead[s][u]);
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Rest values
  // ==========================================================================

  // Registers that a closed gate would otherwise leave stale
  always_comb begin
    if (at_rest) begin
      `FACT (gold.u_walk.start_held);
      `FACT (gold.u_free_map.first_free
              == {gold.u_free_map.first_group, gold.u_free_map.group_first[gold.u_free_map.first_group]});
    end
  end
