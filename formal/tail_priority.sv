// ============================================================================
// tail_priority.sv : a walk's tail move and an append's table write never
//                    meet on one bucket
// ============================================================================
// The bucket table gives a walk's tail move priority over an append's in the
// same cycle for the same bucket. The claim is that the two never meet, so
// that the priority changes no output: a walk moves a tail only while it
// walks its bucket, and no park of that bucket appends then.

module tail_priority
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

  logic [3:0]            scan_out;
  logic [WAIT_PORTS-1:0] park_credit;
  logic                  wake_valid;
  logic [QUEUE_BITS-1:0] wake_queue;
  logic [7:0]            stat_occupancy;
  logic                  stat_stall;
  logic                  rel_credit;
  logic                  first_cycle = 1'b1;

  sfe_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The release router forms the bucket from the address it sends, and it
  // sends only against a credit, which leaves a free queue slot.
  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (rel_valid) begin
      assume (rel_bucket == bucket_of({rel_addr, 1'b0}));
    end
    if (rel_valid && rst_n) begin
      assume (u_bank.u_release_queue.count < 3'd4);
    end
    // The wait router sends a park only against a free slot of its channel
    if (u_bank.u_park_queue.first_beat && rst_n) begin
      assume (u_bank.u_park_queue.empty[2 * u_bank.u_park_queue.beat_channel]
              || u_bank.u_park_queue.empty[2 * u_bank.u_park_queue.beat_channel + 1]);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef CLAIM_ONLY
  // Release queue entries hold the bucket of their address, and the chain
  // valid bit of that bucket
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic [1:0] offset;
    logic       held;

    assign offset = 2'(i) - u_bank.u_release_queue.read_pointer;
    assign held   = u_bank.u_release_queue.count == 3'd4 || 3'(offset) < u_bank.u_release_queue.count;

    always_comb begin
      if (!first_cycle && held) begin
        assert (u_bank.u_release_queue.bucket_store[i]
                == bucket_of({u_bank.u_release_queue.address_store[i], 1'b0}));
        assert (u_bank.u_release_queue.chain_store[i]
                == u_bank.u_bucket_table.valid[u_bank.u_release_queue.bucket_store[i]]);
      end
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (u_bank.u_release_queue.count <= 3'd4);
      assert (u_bank.u_release_queue.write_pointer - u_bank.u_release_queue.read_pointer
              == u_bank.u_release_queue.count[1:0]);
      assert (u_bank.u_release_queue.stored == (u_bank.u_release_queue.count != 3'd0));
    end
  end

  // A take happens only with the walk idle, and a taken release keeps the
  // bucket of its address
  always_comb begin
    if (!first_cycle) begin
      if (u_bank.u_walk.start_held && !u_bank.u_walk.walk_fresh) begin
        assert (u_bank.u_walk.idle);
      end
      if (u_bank.u_walk.release_fresh) begin
        assert (u_bank.u_walk.release_bucket == bucket_of({u_bank.u_walk.release_address, 1'b0}));
      end
    end
  end
`endif

  // ==========================================================================
  // No append to the walked bucket
  // ==========================================================================

`ifndef CLAIM_ONLY
  // A park appends to the walked bucket neither during the walk nor in the
  // cycle of its take
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_comb begin
      if (!first_cycle) begin
        if (u_bank.u_park_queue.appending[s] && u_bank.u_walk.engine_busy) begin
          assert (u_bank.u_park_queue.bucket[s] != u_bank.u_walk.release_bucket);
        end
        if (u_bank.u_park_queue.occupied[s]) begin
          assert (u_bank.u_park_queue.bucket[s] == bucket_of(u_bank.u_park_queue.address[s]));
        end
      end
    end
  end

  // One park at a time waits for its second beat, in the slot that its
  // first beat claimed
  always_comb begin
    if (!first_cycle) begin
      assert ((u_bank.u_park_queue.filling & (u_bank.u_park_queue.filling - 1'b1)) == '0);
      assert (u_bank.u_park_queue.second_beat_expected == |u_bank.u_park_queue.filling);
      if (u_bank.u_park_queue.second_beat_expected) begin
        assert (u_bank.u_park_queue.beat_slot == u_bank.u_park_queue.filling);
      end
    end
  end

  // Arrival order is a strict total order over the parks past their first
  // beat, so every eligible set has an oldest member
  for (genvar s = 0; s < SLOTS; s++) begin : g_order
    for (genvar t = 0; t < SLOTS; t++) begin : g_second
      always_comb begin
        if (!first_cycle && u_bank.u_park_queue.occupied[s] && !u_bank.u_park_queue.filling[s]
            && u_bank.u_park_queue.occupied[t] && !u_bank.u_park_queue.filling[t]) begin
          if (s == t) begin
            assert (!u_bank.u_park_queue.ahead[s][t]);
          end else begin
            assert (u_bank.u_park_queue.ahead[s][t] != u_bank.u_park_queue.ahead[t][s]);
          end
        end
      end
      for (genvar u = 0; u < SLOTS; u++) begin : g_third
        always_comb begin
          if (!first_cycle && u_bank.u_park_queue.occupied[s] && !u_bank.u_park_queue.filling[s]
              && u_bank.u_park_queue.occupied[t] && !u_bank.u_park_queue.filling[t]
              && u_bank.u_park_queue.occupied[u] && !u_bank.u_park_queue.filling[u]
              && u_bank.u_park_queue.ahead[s][t] && u_bank.u_park_queue.ahead[t][u]) begin
            assert (u_bank.u_park_queue.ahead[s][u]);
          end
        end
      end
    end
  end

  // The append sequencer works for exactly one appending park
  always_comb begin
    if (!first_cycle) begin
      assert (u_bank.u_append.busy == |u_bank.u_park_queue.appending);
      assert ((u_bank.u_park_queue.appending & (u_bank.u_park_queue.appending - 1'b1)) == '0);
    end
  end

  // A walk walks a bucket that holds a chain, and an idle walk holds no
  // read or entry
  always_comb begin
    if (!first_cycle && !u_bank.u_walk.idle) begin
      assert (u_bank.u_bucket_table.valid[u_bank.release_bucket]);
    end
    if (!first_cycle && u_bank.u_walk.idle) begin
      assert (!u_bank.u_walk.read_pending && !u_bank.u_walk.entry_valid);
    end
    // A walk step reads in one cycle and compares in the next
    if (!first_cycle) begin
      assert (!(u_bank.u_walk.read_pending && u_bank.u_walk.entry_valid));
    end
  end
`endif

  always_comb begin
    if (!first_cycle) begin
      assert (!(u_bank.table_set_tail
                && (u_bank.append_set_first || u_bank.append_set_tail)
                && u_bank.release_bucket == u_bank.append_bucket));
    end
  end

  // Reach a tail move and an append's table write in one cycle
  always_comb begin
    if (!first_cycle) begin
      cover (u_bank.table_set_tail && (u_bank.append_set_first || u_bank.append_set_tail));
    end
  end

endmodule
