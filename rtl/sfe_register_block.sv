// ============================================================================
// sfe_register_block.sv : AXI4-Lite registers and event counters
// ============================================================================

module sfe_register_block
  import sfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset_n,
  input  logic                           core_ready,
  input  logic                           core_reads_open,

  input  logic [WAIT_PORTS-1:0]          wait_accepted,
  input  logic [RELEASE_PORTS-1:0]       release_accepted,
  input  logic [WAKE_PORTS-1:0]          wake_delivered,
  input  logic [WAKE_PORTS-1:0]          wake_retried,
  input  logic [BANKS-1:0][7:0]          bank_occupancy,
  input  logic [BANKS-1:0]               bank_stall,

  input  logic                           reg_clk,
  input  logic                           reg_rst_n,

  // Address bits 1:0, data bits 31:1 and strobes 3:1 reach no register bit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           reg_awvalid,
  output logic                           reg_awready,
  input  logic [11:0]                    reg_awaddr,
  input  logic                           reg_wvalid,
  output logic                           reg_wready,
  input  logic [31:0]                    reg_wdata,
  input  logic [3:0]                     reg_wstrb,
  output logic                           reg_bvalid,
  input  logic                           reg_bready,
  output logic [1:0]                     reg_bresp,
  input  logic                           reg_arvalid,
  output logic                           reg_arready,
  input  logic [11:0]                    reg_araddr,
  output logic                           reg_rvalid,
  input  logic                           reg_rready,
  output logic [31:0]                    reg_rdata,
  output logic [1:0]                     reg_rresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  logic                   count_enable;
  logic                   clear_request;
  logic                   clear_seen;
  logic                   clear_pulse;
  logic [2:0]             wait_events;
  logic [1:0]             release_events;
  logic [1:0]             wake_events;
  logic [1:0]             retry_events;
  logic [31:0]            wait_count;
  logic [31:0]            release_count;
  logic [31:0]            wake_count;
  logic [31:0]            retry_count;
  logic [BANKS-1:0][7:0]  occupancy;
  logic [BANKS-1:0]       stall;
  logic [BANKS-1:0][31:0] stall_count;

  // Bank statistics
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      occupancy <= '0;
      stall     <= '0;
    end else begin
      occupancy <= bank_occupancy;
      stall     <= bank_stall;
    end
  end

  // A CLEAR write holds clear_request for one reg_clk cycle, which is two clk
  // cycles, so only its first clk cycle clears.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_pulse = clear_request & ~clear_seen;

  // Event counts
  assign wait_events    = 3'(wait_accepted[0]) + 3'(wait_accepted[1]) + 3'(wait_accepted[2]) + 3'(wait_accepted[3]);
  assign release_events = 2'(release_accepted[0]) + 2'(release_accepted[1]);
  assign wake_events    = 2'(wake_delivered[0]) + 2'(wake_delivered[1]);
  assign retry_events   = 2'(wake_retried[0]) + 2'(wake_retried[1]);

  always_ff @(posedge clk) begin
    if (!core_reset_n || clear_pulse) begin
      wait_count    <= '0;
      release_count <= '0;
      wake_count    <= '0;
      retry_count   <= '0;
      stall_count   <= '0;
    end else if (count_enable) begin
      wait_count    <= wait_count + 32'(wait_events);
      release_count <= release_count + 32'(release_events);
      wake_count    <= wake_count + 32'(wake_events);
      retry_count   <= retry_count + 32'(retry_events);
      for (int bank = 0; bank < BANKS; bank++) begin
        stall_count[bank] <= stall_count[bank] + 32'(stall[bank]);
      end
    end
  end

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  // reg_rst_n is used as it arrives, because the block sits next to its pin.
  // ready_enable keeps the AXI readies low for one cycle after the reset.
  logic        ready_enable;
  logic        write_address_held;
  logic        write_to_ctrl;
  logic        write_to_clear;
  logic        write_data_held;
  logic        write_bit;
  logic        write_lane;
  logic        write_fire;
  logic        write_address_next;
  logic        write_data_next;
  logic        read_handshake;
  logic        read_valid_next;
  logic [31:0] read_value;
  logic [31:0] local_value;
  logic [31:0] core_value;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
    end
  end

  // Write address and data
  assign write_fire = write_address_held & write_data_held & ~reg_bvalid;
  assign write_address_next = (write_address_held & ~write_fire) | (reg_awvalid & reg_awready);
  assign write_data_next = (write_data_held & ~write_fire) | (reg_wvalid & reg_wready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      reg_awready        <= 1'b0;
      reg_wready         <= 1'b0;
      reg_bvalid         <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held    <= write_data_next;
      reg_awready        <= ready_enable & ~write_address_next;
      reg_wready         <= ready_enable & ~write_data_next;
      reg_bvalid         <= write_fire | (reg_bvalid & ~reg_bready);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_awvalid && reg_awready) begin
      write_to_ctrl  <= (reg_awaddr[11:2] == REG_CTRL[11:2]);
      write_to_clear <= (reg_awaddr[11:2] == REG_CLEAR[11:2]);
    end

    if (reg_wvalid && reg_wready) begin
      write_bit  <= reg_wdata[0];
      write_lane <= reg_wstrb[0];
    end
  end

  // CTRL and CLEAR
  // CTRL bit 1 is reserved and reads 0.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      count_enable  <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      if (write_fire && write_to_ctrl && write_lane) begin
        count_enable <= write_bit;
      end
      clear_request <= write_fire & write_to_clear & write_lane & write_bit;
    end
  end

  assign reg_bresp = 2'b00;

  // Read multiplexer
  // Core-domain values are read straight from their flops, since every
  // reg_clk edge is also a clk edge. They read 0 while core_reads_open is low.
  always_comb begin
    local_value = '0;
    core_value  = '0;
    case (reg_araddr[11:2])
      REG_ID[11:2]:       local_value = ID_VALUE;
      REG_CTRL[11:2]:     local_value = {31'd0, count_enable};
      REG_STATUS[11:2]:   core_value  = {31'd0, core_ready};
      REG_WAITS[11:2]:    core_value  = wait_count;
      REG_RELEASES[11:2]: core_value  = release_count;
      REG_WAKES[11:2]:    core_value  = wake_count;
      REG_RETRIES[11:2]:  core_value  = retry_count;
      default: begin
        if (reg_araddr[11:5] == REG_OCCUPANCY[11:5]) begin
          core_value = {24'd0, occupancy[reg_araddr[4:2]]};
        end else if (reg_araddr[11:5] == REG_STALLS[11:5]) begin
          core_value = stall_count[reg_araddr[4:2]];
        end
      end
    endcase
  end

  assign read_value = local_value | (core_reads_open ? core_value : '0);

  // Read channel
  assign read_handshake = reg_arvalid & reg_arready;
  assign read_valid_next = read_handshake | (reg_rvalid & ~reg_rready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_arready <= 1'b0;
      reg_rvalid  <= 1'b0;
    end else begin
      reg_arready <= ready_enable & ~read_valid_next;
      reg_rvalid  <= read_valid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_handshake) begin
      reg_rdata <= read_value;
    end
  end

  assign reg_rresp = 2'b00;

endmodule
