// ============================================================================
// sfe_release_router.sv : release buffers, sequence numbers and bank buses
// ============================================================================

module sfe_release_router
  import sfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  port_enable,
  input  logic                                  port_open,

  input  logic [RELEASE_PORTS-1:0]              release_valid,
  output logic [RELEASE_PORTS-1:0]              release_ready,
  // Matching uses byte address bits 45 to 3, so address bit 0 and the size never reach a bank,
  // and bits 63:45 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RELEASE_PORTS-1:0][127:0]       release_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RELEASE_PORTS-1:0]              release_accepted,

  output logic [BANKS-1:0]                      rel_valid,
  output logic [BANKS-1:0][ADDR_BITS-1:1]       rel_addr,
  output logic [BANKS-1:0][BUCKET_BITS-1:0]     rel_bucket,
  output logic [BANKS-1:0][VALUE_BITS-1:0]      rel_value,
  output logic [BANKS-1:0][SEQ_BITS-1:0]        rel_seq,
  input  logic [BANKS-1:0]                      rel_credit,

  output logic [BANKS-1:0][SEQ_BITS-1:0]        bank_sequence,
  input  logic [BANKS-1:0]                      transit_valid,
  input  logic [BANKS-1:0][SEQ_BITS-1:0]        transit_stamp
);

  localparam int SLOTS   = 2 * RELEASE_PORTS;
  localparam int CREDITS = 4;

  // ==========================================================================
  // Channel inputs
  // ==========================================================================

  logic [SLOTS-1:0] entry_valid;
  logic [SLOTS-1:0] entry_load;
  logic [SLOTS-1:0] entry_fresh;
  logic [SLOTS-1:0] entry_free;

  for (genvar channel = 0; channel < RELEASE_PORTS; channel++) begin : gen_channel

    sfe_skid_control u_skid (
      .clk          (clk),
      .reset_n      (reset_n),
      .port_enable  (port_enable),
      .port_open    (port_open),
      .accept_allow (1'b1),
      .in_valid     (release_valid[channel]),
      .in_ready     (release_ready[channel]),
      .slot_free    (entry_free[2*channel +: 2]),
      .slot_valid   (entry_valid[2*channel +: 2]),
      .slot_load    (entry_load[2*channel +: 2]),
      .slot_fresh   (entry_fresh[2*channel +: 2])
    );

    assign release_accepted[channel] = |entry_fresh[2*channel +: 2];

  end

  // ==========================================================================
  // Entries and hash
  // ==========================================================================

  logic [SLOTS-1:0][ADDR_BITS-1:1]   entry_addr;
  logic [SLOTS-1:0][VALUE_BITS-1:0]  entry_value;
  logic [SLOTS-1:0][BANK_BITS-1:0]   entry_bank;
  logic [SLOTS-1:0][BUCKET_BITS-1:0] entry_bucket;
  logic [SLOTS-1:0]                  entry_oldest;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (entry_load[entry]) begin
        entry_addr[entry]  <= release_data[entry / 2][REL_ADDR_LSB + 1 +: ADDR_BITS - 1];
        entry_value[entry] <= release_data[entry / 2][REL_VALUE_LSB +: VALUE_BITS];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      entry_bank[entry]   = bank_of({entry_addr[entry], 1'b0});
      entry_bucket[entry] = bucket_of({entry_addr[entry], 1'b0});
    end
  end

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================

  logic [BANKS-1:0][SEQ_BITS-1:0] sent_count;

  // A release is counted at the end of the cycle after its handshake, and a
  // wait reads the count in that same cycle, so a release in the wait's own
  // handshake cycle counts as later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_sequence <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [SEQ_BITS-1:0] arrivals;
        arrivals = '0;
        for (int entry = 0; entry < SLOTS; entry++) begin
          arrivals = arrivals + SEQ_BITS'(entry_fresh[entry] & (entry_bank[entry] == BANK_BITS'(bank)));
        end
        bank_sequence[bank] <= bank_sequence[bank] + arrivals;
      end
    end
  end

  // ==========================================================================
  // Per-bank selection, credits and hold
  // ==========================================================================

  sfe_age_matrix #(
    .ENTRIES    (SLOTS),
    .GROUP_BITS (BANK_BITS)
  ) u_age_matrix (
    .clk      (clk),
    .allocate (entry_load),
    .request  (entry_valid),
    .group    (entry_bank),
    .oldest   (entry_oldest)
  );

  logic [BANKS-1:0]                  credit_return;
  logic [BANKS-1:0][2:0]             credits;
  logic [BANKS-1:0]                  bank_pending;
  logic [BANKS-1:0]                  hold;
  logic [BANKS-1:0]                  send;
  logic [BANKS-1:0][ADDR_BITS-1:1]   addr_next;
  logic [BANKS-1:0][BUCKET_BITS-1:0] bucket_next;
  logic [BANKS-1:0][VALUE_BITS-1:0]  value_next;

  // Oldest release of each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_pending[bank] = 1'b0;
      addr_next[bank]    = '0;
      bucket_next[bank]  = '0;
      value_next[bank]   = '0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        logic winner;
        winner = entry_oldest[entry] & (entry_bank[entry] == BANK_BITS'(bank));
        bank_pending[bank] = bank_pending[bank] | winner;
        addr_next[bank]    = addr_next[bank] | ({(ADDR_BITS - 1){winner}} & entry_addr[entry]);
        bucket_next[bank]  = bucket_next[bank] | ({BUCKET_BITS{winner}} & entry_bucket[entry]);
        value_next[bank]   = value_next[bank] | ({VALUE_BITS{winner}} & entry_value[entry]);
      end
    end
  end

  // Hold while 16 releases have passed the oldest wait in transit
  // Distances of 24 and more stand for buffered releases that are older than
  // the wait. With eight wait slots and one park every two cycles, a wait
  // reaches its bank before a 16th release passes it, so the hold is a guard
  // that does not trigger in this configuration.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [SEQ_BITS-1:0] distance;
      distance = sent_count[bank] - transit_stamp[bank];
      hold[bank] = transit_valid[bank] & (distance >= 5'd16) & (distance <= 5'd23);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      send[bank] = bank_pending[bank] & (credits[bank] != 3'd0) & ~hold[bank];
    end
  end

  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      entry_free[entry] = entry_oldest[entry] & send[entry_bank[entry]];
    end
  end

  // Credits and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      credits       <= {BANKS{3'(CREDITS)}};
      sent_count    <= '0;
      rel_valid     <= '0;
    end else begin
      credit_return <= rel_credit;
      for (int bank = 0; bank < BANKS; bank++) begin
        credits[bank]    <= credits[bank] + 3'(credit_return[bank]) - 3'(send[bank]);
        sent_count[bank] <= sent_count[bank] + SEQ_BITS'(send[bank]);
      end
      rel_valid <= send;
    end
  end

  // Bank bus registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (send[bank]) begin
        rel_addr[bank]   <= addr_next[bank];
        rel_bucket[bank] <= bucket_next[bank];
        rel_value[bank]  <= value_next[bank];
        rel_seq[bank]    <= sent_count[bank];
      end
    end
  end

endmodule
