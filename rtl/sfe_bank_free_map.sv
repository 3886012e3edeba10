// ============================================================================
// sfe_bank_free_map.sv : free waiter entries and occupancy count
// ============================================================================

module sfe_bank_free_map
  import sfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  allocate,
  input  logic [ENTRY_BITS-1:0] allocate_entry,
  input  logic                  free,
  input  logic [ENTRY_BITS-1:0] free_entry,

  output logic [ENTRY_BITS-1:0] first_free,
  output logic                  any_free,
  output logic [7:0]            occupancy
);

  localparam int GROUPS = ENTRIES / 8;

  logic [ENTRIES-1:0]    free_bits;
  logic                  free_held;
  logic [ENTRY_BITS-1:0] free_entry_held;
  logic [ENTRIES-1:0]    search_bits;
  logic [GROUPS-1:0]     group_any;
  logic [2:0]            group_first [GROUPS];
  logic [3:0]            first_group;
  logic [7:0]            occupancy_freed;
  logic [7:0]            occupancy_kept;

  // Map
  // A freed entry is written into the map one cycle late, which keeps the unlink decision
  // off the 128 map bits. The search below sees it through search_bits in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_held <= 1'b0;
    end else begin
      free_held <= free;
    end
  end

  always_ff @(posedge clk) begin
    free_entry_held <= free_entry;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        free_bits[i] <= 1'b1;
      end else if (free_held && free_entry_held == ENTRY_BITS'(i)) begin
        free_bits[i] <= 1'b1;
      end else if (allocate && allocate_entry == ENTRY_BITS'(i)) begin
        free_bits[i] <= 1'b0;
      end
    end
  end

  // Lowest free entry, one cycle ahead
  // An append writes at least two cycles after the previous one and at least one cycle after
  // any_free let it start, so the registered search always names an entry that is still free.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_bits[i] = free_bits[i] || (free_held && free_entry_held == ENTRY_BITS'(i));
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |search_bits[g*8 +: 8];
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (search_bits[g*8 + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    first_group = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= '0;
    end else begin
      first_free <= {first_group, group_first[first_group]};
    end
  end

  // Occupancy
  // The unlink decision comes late in the walk step, so both counts are formed first and it
  // selects one. The count reaches 128 only when every entry is taken, so its top bit marks a
  // full map.
  assign occupancy_freed = allocate ? occupancy : occupancy - 8'd1;
  assign occupancy_kept  = allocate ? occupancy + 8'd1 : occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= free ? occupancy_freed : occupancy_kept;
    end
  end

  assign any_free = !occupancy[7];

endmodule
