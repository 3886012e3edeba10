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

  logic [ENTRIES-1:0] free_bits;
  logic [GROUPS-1:0]  group_any;
  logic [2:0]         group_first [GROUPS];
  logic [3:0]         first_group;

  // Map
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        free_bits[i] <= 1'b1;
      end else if (free && free_entry == ENTRY_BITS'(i)) begin
        free_bits[i] <= 1'b1;
      end else if (allocate && allocate_entry == ENTRY_BITS'(i)) begin
        free_bits[i] <= 1'b0;
      end
    end
  end

  // Lowest free entry
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |free_bits[g*8 +: 8];
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_bits[g*8 + i]) begin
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

  assign first_free = {first_group, group_first[first_group]};
  assign any_free   = |group_any;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (allocate && !free) begin
      occupancy <= occupancy + 8'd1;
    end else if (free && !allocate) begin
      occupancy <= occupancy - 8'd1;
    end
  end

endmodule
