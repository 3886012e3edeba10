// ============================================================================
// bank_facts.sv : reachable states that the gate miter assumes
// ============================================================================

module bank_facts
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

  // The instance carries the miter's name for its gold bank, so that both
  // wrappers read the same facts.
  sfe_bank gold (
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

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic       first_cycle  = 1'b1;
  logic       reset_before = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    first_cycle  <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // The miter's environment: reset low at power-up, reset pulses of four
  // cycles or more, and no scan
  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (rst_n && reset_before) begin
      assume (reset_cycles == 3'd4);
    end
  end

  // ==========================================================================
  // Facts
  // ==========================================================================

`define FACT assert
`include "bank_facts.svh"

endmodule
