// ============================================================================
// sfe_wait_router.sv : wait channel buffers, park credits and park buses
// ============================================================================

module sfe_wait_router
  import sfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 port_enable,
  input  logic                                 port_open,

  input  logic [WAIT_PORTS-1:0]                wait_valid,
  output logic [WAIT_PORTS-1:0]                wait_ready,
  input  logic [WAIT_PORTS-1:0][127:0]         wait_data,
  output logic [WAIT_PORTS-1:0]                wait_accepted,

  output logic [BANKS-1:0]                     park_valid,
  output logic [BANKS-1:0][PARK_BITS-1:0]      park_data,
  input  logic [BANKS-1:0][WAIT_PORTS-1:0]     park_credit,

  input  logic [BANKS-1:0][SEQ_BITS-1:0]       bank_sequence,
  output logic [BANKS-1:0]                     transit_valid,
  output logic [BANKS-1:0][SEQ_BITS-1:0]       transit_stamp
);

  localparam int SLOTS      = 2 * WAIT_PORTS;
  localparam int PARK_SLOTS = 2;

  // ==========================================================================
  // Channel inputs
  // ==========================================================================

  logic [WAIT_PORTS-1:0][BANK_BITS-1:0] input_bank;
  logic [WAIT_PORTS-1:0][PARK_BITS-1:0] input_beat;
  logic [WAIT_PORTS-1:0]                push;
  logic [WAIT_PORTS-1:0]                credit_ok;

  logic [SLOTS-1:0] entry_valid;
  logic [SLOTS-1:0] entry_load;
  logic [SLOTS-1:0] entry_fresh;
  logic [SLOTS-1:0] entry_free;

  for (genvar channel = 0; channel < WAIT_PORTS; channel++) begin : gen_channel

    // Skid buffer slots
    sfe_skid_control u_skid (
      .clk          (clk),
      .reset_n      (reset_n),
      .port_enable  (port_enable),
      .port_open    (port_open),
      .accept_allow (credit_ok[channel]),
      .in_valid     (wait_valid[channel]),
      .in_ready     (wait_ready[channel]),
      .slot_free    (entry_free[2*channel +: 2]),
      .slot_valid   (entry_valid[2*channel +: 2]),
      .slot_load    (entry_load[2*channel +: 2]),
      .slot_fresh   (entry_fresh[2*channel +: 2])
    );

    assign push[channel] = wait_valid[channel] & wait_ready[channel];
    assign wait_accepted[channel] = |entry_fresh[2*channel +: 2];

    // The bank is hashed in the handshake cycle, because the credit taken by
    // this wait decides the registered ready of the next cycle.
    assign input_bank[channel] = bank_of(wait_data[channel][WAIT_ADDR_LSB +: ADDR_BITS]);

    // Beat 0 layout
    always_comb begin
      input_beat[channel] = '0;
      input_beat[channel][PARK0_ADDR_LSB +: ADDR_BITS]   = wait_data[channel][WAIT_ADDR_LSB +: ADDR_BITS];
      input_beat[channel][PARK0_QUEUE_LSB +: QUEUE_BITS] = wait_data[channel][WAIT_QUEUE_LSB +: QUEUE_BITS];
      input_beat[channel][PARK0_PRED_LSB +: 3]           = wait_data[channel][WAIT_PRED_LSB +: 3];
      input_beat[channel][PARK0_SIZE_BIT]                = wait_data[channel][WAIT_SIZE_BIT];
      input_beat[channel][PARK0_CHANNEL_LSB +: 2]        = 2'(channel);
    end

  end

  // ==========================================================================
  // Park credits
  // ==========================================================================

  logic [BANKS-1:0][WAIT_PORTS-1:0]      credit_return;
  logic [BANKS-1:0][WAIT_PORTS-1:0][1:0] park_slots;
  logic [BANKS-1:0][WAIT_PORTS-1:0][1:0] park_slots_next;

  // Slots not yet promised
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < WAIT_PORTS; channel++) begin
        logic taken;
        taken = push[channel] & (input_bank[channel] == BANK_BITS'(bank));
        park_slots_next[bank][channel] = park_slots[bank][channel] + 2'(credit_return[bank][channel]) - 2'(taken);
      end
    end
  end

  // Ready for the next cycle
  always_comb begin
    for (int channel = 0; channel < WAIT_PORTS; channel++) begin
      credit_ok[channel] = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_ok[channel] = credit_ok[channel] & (park_slots_next[bank][channel] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      park_slots    <= {(BANKS * WAIT_PORTS){2'(PARK_SLOTS)}};
    end else begin
      credit_return <= park_credit;
      park_slots    <= park_slots_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [SLOTS-1:0][BANK_BITS-1:0]  entry_bank;
  logic [SLOTS-1:0][PARK_BITS-1:0]  entry_beat;
  logic [SLOTS-1:0][VALUE_BITS-1:0] entry_value;
  logic [SLOTS-1:0][SEQ_BITS-1:0]   entry_stamp;
  logic [SLOTS-1:0][SEQ_BITS-1:0]   stamp_now;
  logic [SLOTS-1:0][PARK_BITS-1:0]  second_beat;
  logic [SLOTS-1:0]                 entry_oldest;
  logic [SLOTS-1:0]                 entry_swap;

  // Stamp and beat 1 layout
  // The stamp is read in the first cycle after the handshake, when the release
  // counts hold exactly the releases whose handshake was earlier.
  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      stamp_now[entry] = entry_fresh[entry] ? bank_sequence[entry_bank[entry]] : entry_stamp[entry];

      second_beat[entry] = '0;
      second_beat[entry][PARK1_VALUE_LSB +: VALUE_BITS] = entry_value[entry];
      second_beat[entry][PARK1_STAMP_LSB +: SEQ_BITS]   = stamp_now[entry];
    end
  end

  // Entry registers
  // entry_beat holds beat 0 until beat 0 leaves and beat 1 after it, so each
  // park bus selects from one field per entry.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (entry_load[entry]) begin
        entry_bank[entry]  <= input_bank[entry / 2];
        entry_beat[entry]  <= input_beat[entry / 2];
        entry_value[entry] <= wait_data[entry / 2][WAIT_VALUE_LSB +: VALUE_BITS];
      end else if (entry_swap[entry]) begin
        entry_beat[entry]  <= second_beat[entry];
      end

      if (entry_fresh[entry]) begin
        entry_stamp[entry] <= stamp_now[entry];
      end
    end
  end

  // ==========================================================================
  // Per-bank arbitration by age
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

  logic [BANKS-1:0]                first_beat_sent;
  logic [BANKS-1:0]                bank_active;
  logic [BANKS-1:0][PARK_BITS-1:0] park_next;
  logic [BANKS-1:0][SEQ_BITS-1:0]  oldest_stamp;

  // The oldest entry of a bank sends beat 0, then beat 1 in the next cycle,
  // and is freed with beat 1. Younger entries cannot overtake it meanwhile.
  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      entry_swap[entry] = entry_oldest[entry] & ~first_beat_sent[entry_bank[entry]];
      entry_free[entry] = entry_oldest[entry] & first_beat_sent[entry_bank[entry]];
    end
  end

  // Bus multiplexers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_active[bank]  = 1'b0;
      park_next[bank]    = '0;
      oldest_stamp[bank] = '0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        logic winner;
        winner = entry_oldest[entry] & (entry_bank[entry] == BANK_BITS'(bank));
        bank_active[bank]  = bank_active[bank] | winner;
        park_next[bank]    = park_next[bank] | ({PARK_BITS{winner}} & entry_beat[entry]);
        oldest_stamp[bank] = oldest_stamp[bank] | ({SEQ_BITS{winner}} & stamp_now[entry]);
      end
    end
  end

  // Park bus registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_valid      <= '0;
      first_beat_sent <= '0;
    end else begin
      park_valid      <= bank_active;
      first_beat_sent <= bank_active & ~first_beat_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_active[bank]) begin
        park_data[bank] <= park_next[bank];
      end
    end
  end

  // ==========================================================================
  // Oldest wait in transit per bank
  // ==========================================================================

  // A wait is in transit until the bank takes its beat 1, which is the
  // cycle after its entry leaves. The release router sees this one cycle
  // late, which only lengthens a hold.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transit_valid <= '0;
    end else begin
      transit_valid <= bank_active;
    end
  end

  always_ff @(posedge clk) begin
    transit_stamp <= oldest_stamp;
  end

endmodule
