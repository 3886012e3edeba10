// ============================================================================
// sfe.sv : semaphore and fence wait engine top level
// ============================================================================

module sfe
  import sfe_pkg::*;
(
  // West edge
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         reg_awvalid,
  output logic         reg_awready,
  input  logic [11:0]  reg_awaddr,
  input  logic         reg_wvalid,
  output logic         reg_wready,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  output logic         reg_bvalid,
  input  logic         reg_bready,
  output logic [1:0]   reg_bresp,
  input  logic         reg_arvalid,
  output logic         reg_arready,
  input  logic [11:0]  reg_araddr,
  output logic         reg_rvalid,
  input  logic         reg_rready,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_rresp,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // North edge
  input  logic         wait0_valid,
  output logic         wait0_ready,
  input  logic [127:0] wait0_data,
  input  logic         wait1_valid,
  output logic         wait1_ready,
  input  logic [127:0] wait1_data,
  input  logic         wait2_valid,
  output logic         wait2_ready,
  input  logic [127:0] wait2_data,
  input  logic         wait3_valid,
  output logic         wait3_ready,
  input  logic [127:0] wait3_data,

  output logic         wake0_valid,
  input  logic         wake0_ready,
  output logic [15:0]  wake0_data,
  output logic         wake1_valid,
  input  logic         wake1_ready,
  output logic [15:0]  wake1_data,

  // South edge
  input  logic         release0_valid,
  output logic         release0_ready,
  input  logic [127:0] release0_data,
  input  logic         release1_valid,
  output logic         release1_ready,
  input  logic [127:0] release1_data
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic                  core_reset_n;
  logic [BANKS-1:0]      bank_reset_n;
  logic                  core_ready;
  logic                  core_reads_open;
  logic                  port_enable;
  logic                  port_open_north;
  logic                  port_open_south;
  logic [BANKS-1:0][3:0] bank_scan_in;
  logic [BANKS-1:0][3:0] bank_scan_out;

  logic [WAIT_PORTS-1:0]                 wait_ready;
  logic [WAIT_PORTS-1:0]                 wait_accepted;
  logic [RELEASE_PORTS-1:0]              release_ready;
  logic [RELEASE_PORTS-1:0]              release_accepted;
  logic [WAKE_PORTS-1:0]                 wake_valid;
  logic [WAKE_PORTS-1:0][QUEUE_BITS-1:0] wake_data;
  logic [WAKE_PORTS-1:0]                 wake_delivered;
  logic [WAKE_PORTS-1:0]                 wake_retried;

  logic [BANKS-1:0]                  park_valid;
  logic [BANKS-1:0][PARK_BITS-1:0]   park_data;
  logic [BANKS-1:0][WAIT_PORTS-1:0]  park_credit;
  logic [BANKS-1:0]                  bank_wake_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_wake_queue;
  logic [BANKS-1:0]                  bank_wake_pop;
  logic [BANKS-1:0][7:0]             bank_occupancy;
  logic [BANKS-1:0]                  bank_stall;
  logic [BANKS-1:0]                  rel_valid;
  logic [BANKS-1:0][ADDR_BITS-1:1]   rel_addr;
  logic [BANKS-1:0][BUCKET_BITS-1:0] rel_bucket;
  logic [BANKS-1:0][VALUE_BITS-1:0]  rel_value;
  logic [BANKS-1:0][SEQ_BITS-1:0]    rel_seq;
  logic [BANKS-1:0]                  rel_credit;

  logic [BANKS-1:0][SEQ_BITS-1:0] bank_sequence;
  logic [BANKS-1:0]               transit_valid;
  logic [BANKS-1:0][SEQ_BITS-1:0] transit_stamp;

  assign wait0_ready    = wait_ready[0];
  assign wait1_ready    = wait_ready[1];
  assign wait2_ready    = wait_ready[2];
  assign wait3_ready    = wait_ready[3];
  assign release0_ready = release_ready[0];
  assign release1_ready = release_ready[1];
  assign wake0_valid    = wake_valid[0];
  assign wake0_data     = wake_data[0];
  assign wake1_valid    = wake_valid[1];
  assign wake1_data     = wake_data[1];

  // ==========================================================================
  // West column
  // ==========================================================================

  sfe_reset_scan_entry u_reset_scan_entry (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_reset_n    (core_reset_n),
    .bank_reset_n    (bank_reset_n),
    .core_ready      (core_ready),
    .core_reads_open (core_reads_open),
    .port_enable     (port_enable),
    .port_open_north (port_open_north),
    .port_open_south (port_open_south),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bank_scan_in    (bank_scan_in),
    .bank_scan_out   (bank_scan_out)
  );

  sfe_register_block u_register_block (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .core_ready       (core_ready),
    .core_reads_open  (core_reads_open),
    .wait_accepted    (wait_accepted),
    .release_accepted (release_accepted),
    .wake_delivered   (wake_delivered),
    .wake_retried     (wake_retried),
    .bank_occupancy   (bank_occupancy),
    .bank_stall       (bank_stall),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_awvalid      (reg_awvalid),
    .reg_awready      (reg_awready),
    .reg_awaddr       (reg_awaddr),
    .reg_wvalid       (reg_wvalid),
    .reg_wready       (reg_wready),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_bvalid       (reg_bvalid),
    .reg_bready       (reg_bready),
    .reg_bresp        (reg_bresp),
    .reg_arvalid      (reg_arvalid),
    .reg_arready      (reg_arready),
    .reg_araddr       (reg_araddr),
    .reg_rvalid       (reg_rvalid),
    .reg_rready       (reg_rready),
    .reg_rdata        (reg_rdata),
    .reg_rresp        (reg_rresp)
  );

  // ==========================================================================
  // North band
  // ==========================================================================

  sfe_wait_router u_wait_router (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_enable   (port_enable),
    .port_open     (port_open_north),
    .wait_valid    ({wait3_valid, wait2_valid, wait1_valid, wait0_valid}),
    .wait_ready    (wait_ready),
    .wait_data     ({wait3_data, wait2_data, wait1_data, wait0_data}),
    .wait_accepted (wait_accepted),
    .park_valid    (park_valid),
    .park_data     (park_data),
    .park_credit   (park_credit),
    .bank_sequence (bank_sequence),
    .transit_valid (transit_valid),
    .transit_stamp (transit_stamp)
  );

  sfe_wake_collector u_wake_collector (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .port_enable     (port_enable),
    .port_open       (port_open_north),
    .bank_wake_valid (bank_wake_valid),
    .bank_wake_queue (bank_wake_queue),
    .bank_wake_pop   (bank_wake_pop),
    .wake_valid      (wake_valid),
    .wake_ready      ({wake1_ready, wake0_ready}),
    .wake_data       (wake_data),
    .wake_delivered  (wake_delivered),
    .wake_retried    (wake_retried)
  );

  // ==========================================================================
  // South band
  // ==========================================================================

  sfe_release_router u_release_router (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .port_enable      (port_enable),
    .port_open        (port_open_south),
    .release_valid    ({release1_valid, release0_valid}),
    .release_ready    (release_ready),
    .release_data     ({release1_data, release0_data}),
    .release_accepted (release_accepted),
    .rel_valid        (rel_valid),
    .rel_addr         (rel_addr),
    .rel_bucket       (rel_bucket),
    .rel_value        (rel_value),
    .rel_seq          (rel_seq),
    .rel_credit       (rel_credit),
    .bank_sequence    (bank_sequence),
    .transit_valid    (transit_valid),
    .transit_stamp    (transit_stamp)
  );

  // ==========================================================================
  // Banks, west to east
  // ==========================================================================

  sfe_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[0]),
    .scan_out       (bank_scan_out[0]),
    .park_valid     (park_valid[0]),
    .park_data      (park_data[0]),
    .park_credit    (park_credit[0]),
    .wake_valid     (bank_wake_valid[0]),
    .wake_queue     (bank_wake_queue[0]),
    .wake_pop       (bank_wake_pop[0]),
    .stat_occupancy (bank_occupancy[0]),
    .stat_stall     (bank_stall[0]),
    .rel_valid      (rel_valid[0]),
    .rel_addr       (rel_addr[0]),
    .rel_bucket     (rel_bucket[0]),
    .rel_value      (rel_value[0]),
    .rel_seq        (rel_seq[0]),
    .rel_credit     (rel_credit[0])
  );

  sfe_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[1]),
    .scan_out       (bank_scan_out[1]),
    .park_valid     (park_valid[1]),
    .park_data      (park_data[1]),
    .park_credit    (park_credit[1]),
    .wake_valid     (bank_wake_valid[1]),
    .wake_queue     (bank_wake_queue[1]),
    .wake_pop       (bank_wake_pop[1]),
    .stat_occupancy (bank_occupancy[1]),
    .stat_stall     (bank_stall[1]),
    .rel_valid      (rel_valid[1]),
    .rel_addr       (rel_addr[1]),
    .rel_bucket     (rel_bucket[1]),
    .rel_value      (rel_value[1]),
    .rel_seq        (rel_seq[1]),
    .rel_credit     (rel_credit[1])
  );

  sfe_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[2]),
    .scan_out       (bank_scan_out[2]),
    .park_valid     (park_valid[2]),
    .park_data      (park_data[2]),
    .park_credit    (park_credit[2]),
    .wake_valid     (bank_wake_valid[2]),
    .wake_queue     (bank_wake_queue[2]),
    .wake_pop       (bank_wake_pop[2]),
    .stat_occupancy (bank_occupancy[2]),
    .stat_stall     (bank_stall[2]),
    .rel_valid      (rel_valid[2]),
    .rel_addr       (rel_addr[2]),
    .rel_bucket     (rel_bucket[2]),
    .rel_value      (rel_value[2]),
    .rel_seq        (rel_seq[2]),
    .rel_credit     (rel_credit[2])
  );

  sfe_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[3]),
    .scan_out       (bank_scan_out[3]),
    .park_valid     (park_valid[3]),
    .park_data      (park_data[3]),
    .park_credit    (park_credit[3]),
    .wake_valid     (bank_wake_valid[3]),
    .wake_queue     (bank_wake_queue[3]),
    .wake_pop       (bank_wake_pop[3]),
    .stat_occupancy (bank_occupancy[3]),
    .stat_stall     (bank_stall[3]),
    .rel_valid      (rel_valid[3]),
    .rel_addr       (rel_addr[3]),
    .rel_bucket     (rel_bucket[3]),
    .rel_value      (rel_value[3]),
    .rel_seq        (rel_seq[3]),
    .rel_credit     (rel_credit[3])
  );

  sfe_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_reset_n[4]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[4]),
    .scan_out       (bank_scan_out[4]),
    .park_valid     (park_valid[4]),
    .park_data      (park_data[4]),
    .park_credit    (park_credit[4]),
    .wake_valid     (bank_wake_valid[4]),
    .wake_queue     (bank_wake_queue[4]),
    .wake_pop       (bank_wake_pop[4]),
    .stat_occupancy (bank_occupancy[4]),
    .stat_stall     (bank_stall[4]),
    .rel_valid      (rel_valid[4]),
    .rel_addr       (rel_addr[4]),
    .rel_bucket     (rel_bucket[4]),
    .rel_value      (rel_value[4]),
    .rel_seq        (rel_seq[4]),
    .rel_credit     (rel_credit[4])
  );

  sfe_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_reset_n[5]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[5]),
    .scan_out       (bank_scan_out[5]),
    .park_valid     (park_valid[5]),
    .park_data      (park_data[5]),
    .park_credit    (park_credit[5]),
    .wake_valid     (bank_wake_valid[5]),
    .wake_queue     (bank_wake_queue[5]),
    .wake_pop       (bank_wake_pop[5]),
    .stat_occupancy (bank_occupancy[5]),
    .stat_stall     (bank_stall[5]),
    .rel_valid      (rel_valid[5]),
    .rel_addr       (rel_addr[5]),
    .rel_bucket     (rel_bucket[5]),
    .rel_value      (rel_value[5]),
    .rel_seq        (rel_seq[5]),
    .rel_credit     (rel_credit[5])
  );

  sfe_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_reset_n[6]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[6]),
    .scan_out       (bank_scan_out[6]),
    .park_valid     (park_valid[6]),
    .park_data      (park_data[6]),
    .park_credit    (park_credit[6]),
    .wake_valid     (bank_wake_valid[6]),
    .wake_queue     (bank_wake_queue[6]),
    .wake_pop       (bank_wake_pop[6]),
    .stat_occupancy (bank_occupancy[6]),
    .stat_stall     (bank_stall[6]),
    .rel_valid      (rel_valid[6]),
    .rel_addr       (rel_addr[6]),
    .rel_bucket     (rel_bucket[6]),
    .rel_value      (rel_value[6]),
    .rel_seq        (rel_seq[6]),
    .rel_credit     (rel_credit[6])
  );

  sfe_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_reset_n[7]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[7]),
    .scan_out       (bank_scan_out[7]),
    .park_valid     (park_valid[7]),
    .park_data      (park_data[7]),
    .park_credit    (park_credit[7]),
    .wake_valid     (bank_wake_valid[7]),
    .wake_queue     (bank_wake_queue[7]),
    .wake_pop       (bank_wake_pop[7]),
    .stat_occupancy (bank_occupancy[7]),
    .stat_stall     (bank_stall[7]),
    .rel_valid      (rel_valid[7]),
    .rel_addr       (rel_addr[7]),
    .rel_bucket     (rel_bucket[7]),
    .rel_value      (rel_value[7]),
    .rel_seq        (rel_seq[7]),
    .rel_credit     (rel_credit[7])
  );

endmodule
