// ============================================================================
// check_live.sv : live compare of a park under its buffer check
// ============================================================================

module check_live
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
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef CLAIM_ONLY
  // Release queue entries hold the bucket of their address
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic [1:0] offset;
    logic       held;

    assign offset = 2'(i) - u_bank.u_release_queue.read_pointer;
    assign held   = u_bank.u_release_queue.count == 3'd4 || 3'(offset) < u_bank.u_release_queue.count;

    always_comb begin
      if (!first_cycle && held) begin
        assert (u_bank.u_release_queue.bucket_store[i]
                == bucket_of({u_bank.u_release_queue.address_store[i], 1'b0}));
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
  // Park under check
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
`ifndef CLAIM_ONLY
    // A park stays under check for one cycle, and the release taken in the
    // cycle before went to another bucket
    always_comb begin
      if (!first_cycle) begin
        if (u_bank.u_park_queue.checking[s]) begin
          assert (u_bank.u_rrb.result_valid && u_bank.u_rrb.result_slot[s]);
        end
        if (u_bank.u_park_queue.occupied[s]) begin
          assert (u_bank.u_park_queue.bucket[s] == bucket_of(u_bank.u_park_queue.address[s]));
        end
        if (u_bank.u_park_queue.checking[s] && u_bank.u_walk.release_fresh) begin
          assert (u_bank.u_walk.release_bucket != u_bank.u_park_queue.bucket[s]);
        end
      end
    end
`endif

    always_comb begin
      if (!first_cycle) begin
        assert (!(u_bank.u_park_queue.checking[s]
                  && u_bank.u_park_queue.release_fresh
                  && u_bank.u_park_queue.release_equal[s]
                  && u_bank.u_park_queue.release_satisfied[s]));
      end
    end

    // Reach a release taken during the check, and a live hit
    always_comb begin
      if (!first_cycle) begin
        cover (u_bank.u_park_queue.checking[s] && u_bank.u_park_queue.release_fresh);
        cover (u_bank.u_park_queue.live[s] && u_bank.u_park_queue.live_hit[s]);
      end
    end
  end

endmodule
