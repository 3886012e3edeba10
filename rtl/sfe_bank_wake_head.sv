// ============================================================================
// sfe_bank_wake_head.sv : wake head register selected by the pop
// ============================================================================

module sfe_bank_wake_head
  import sfe_pkg::QUEUE_BITS;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pop,
  input  logic                  valid_popped,
  input  logic                  valid_kept,
  input  logic                  load_popped,
  input  logic                  load_kept,
  input  logic [QUEUE_BITS-1:0] queue_popped,
  input  logic [QUEUE_BITS-1:0] queue_kept,

  output logic                  head_valid,
  output logic                  load_held,
  output logic [QUEUE_BITS-1:0] head_queue
);

  // Both outcomes arrive precomputed, so the late pop meets only the last
  // multiplexer. Synthesis keeps this module whole until mapping, because a
  // flat netlist would fold the pop into a register enable ahead of the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      load_held  <= 1'b0;
    end else begin
      head_valid <= pop ? valid_popped : valid_kept;
      load_held  <= pop ? load_popped : load_kept;
    end
  end

  // The queue bits have no reset, because they count only with head_valid
  // and a reset term would add a gate behind the late pop.
  always_ff @(posedge clk) begin
    head_queue <= pop ? queue_popped : queue_kept;
  end

endmodule
