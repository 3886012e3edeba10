// ============================================================================
// sfe_wake_collector.sv : wake channel arbiters and output buffers
// ============================================================================

module sfe_wake_collector
  import sfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 port_enable,
  input  logic                                 port_open,

  input  logic [BANKS-1:0]                     bank_wake_valid,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]     bank_wake_queue,
  output logic [BANKS-1:0]                     bank_wake_pop,

  output logic [WAKE_PORTS-1:0]                wake_valid,
  input  logic [WAKE_PORTS-1:0]                wake_ready,
  output logic [WAKE_PORTS-1:0][QUEUE_BITS-1:0] wake_data,
  output logic [WAKE_PORTS-1:0]                wake_delivered,
  output logic [WAKE_PORTS-1:0]                wake_retried
);

  localparam int GROUP = BANKS / WAKE_PORTS;

  for (genvar port = 0; port < WAKE_PORTS; port++) begin : gen_port

    logic [GROUP-1:0]      grant;
    logic                  space;
    logic [QUEUE_BITS-1:0] push_data;

    // Arbiter
    // The grant is combinational from the banks' wake_valid flops and pops the
    // winning bank in the same cycle.
    sfe_round_robin_arbiter #(
      .REQUESTERS (GROUP)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .enable  (space),
      .request (bank_wake_valid[port*GROUP +: GROUP]),
      .grant   (grant)
    );

    assign bank_wake_pop[port*GROUP +: GROUP] = grant;

    // Winning queue ID
    always_comb begin
      push_data = '0;
      for (int member = 0; member < GROUP; member++) begin
        push_data = push_data | ({QUEUE_BITS{grant[member]}} & bank_wake_queue[port*GROUP + member]);
      end
    end

    // Output buffer
    sfe_output_buffer #(
      .WIDTH (QUEUE_BITS)
    ) u_buffer (
      .clk         (clk),
      .reset_n     (reset_n),
      .port_enable (port_enable),
      .port_open   (port_open),
      .push        (|grant),
      .push_data   (push_data),
      .space       (space),
      .out_valid   (wake_valid[port]),
      .out_ready   (wake_ready[port]),
      .out_data    (wake_data[port])
    );

  end

  // Delivered wakes and retries for the counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_delivered <= '0;
      wake_retried   <= '0;
    end else begin
      wake_delivered <= wake_valid & wake_ready;
      for (int port = 0; port < WAKE_PORTS; port++) begin
        wake_retried[port] <= wake_valid[port] && wake_ready[port] && wake_data[port][QUEUE_BITS-1];
      end
    end
  end

endmodule
