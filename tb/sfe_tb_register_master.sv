// ============================================================================
// sfe_tb_register_master.sv : AXI4-Lite master for the register port
// ============================================================================

module sfe_tb_register_master (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_awvalid,
  input  logic        reg_awready,
  output logic [11:0] reg_awaddr,
  output logic        reg_wvalid,
  input  logic        reg_wready,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_bvalid,
  output logic        reg_bready,
  output logic        reg_arvalid,
  input  logic        reg_arready,
  output logic [11:0] reg_araddr,
  input  logic        reg_rvalid,
  output logic        reg_rready,
  input  logic [31:0] reg_rdata,
  output int          error_count
);

  localparam int TIMEOUT = 200;

  initial begin
    reg_awvalid = 1'b0;
    reg_awaddr  = '0;
    reg_wvalid  = 1'b0;
    reg_wdata   = '0;
    reg_wstrb   = '0;
    reg_bready  = 1'b0;
    reg_arvalid = 1'b0;
    reg_araddr  = '0;
    reg_rready  = 1'b0;
    error_count = 0;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR register port: %s", text);
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // The master drives only at clk falling edges, which are never an edge of
  // either clock. It reads the slave in the last clk low phase before a
  // reg_clk rising edge, where the outputs already hold their value at that
  // edge, and the reset at the edge itself.
  typedef struct {
    logic        reset_n;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
  } sample_t;

  task automatic next_cycle(output sample_t sample);
    if (reg_clk) begin
      @(negedge clk);
    end
    sample.awready = reg_awready;
    sample.wready  = reg_wready;
    sample.bvalid  = reg_bvalid;
    sample.arready = reg_arready;
    sample.rvalid  = reg_rvalid;
    sample.rdata   = reg_rdata;
    @(posedge reg_clk);
    sample.reset_n = reg_rst_n;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  // data_lead > 0 presents the data that many cycles before the address,
  // data_lead < 0 the address first. A register reset ends the write with
  // done = 0.
  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                input int data_lead, input int response_delay, output bit done);
    sample_t sample;
    bit      address_done;
    bit      data_done;
    int      address_delay;
    int      data_delay;
    int      cycle_count;
    address_done  = 1'b0;
    data_done     = 1'b0;
    done          = 1'b0;
    address_delay = data_lead > 0 ? data_lead : 0;
    data_delay    = data_lead < 0 ? -data_lead : 0;
    cycle_count   = 0;

    // Address and data
    while (!(address_done && data_done)) begin
      if (!address_done && cycle_count >= address_delay) begin
        reg_awvalid = 1'b1;
        reg_awaddr  = address;
      end
      if (!data_done && cycle_count >= data_delay) begin
        reg_wvalid = 1'b1;
        reg_wdata  = value;
        reg_wstrb  = strobe;
      end
      next_cycle(sample);
      if (!sample.reset_n) begin
        reg_awvalid = 1'b0;
        reg_wvalid  = 1'b0;
        return;
      end
      if (reg_awvalid && sample.awready) begin
        address_done = 1'b1;
        reg_awvalid  = 1'b0;
      end
      if (reg_wvalid && sample.wready) begin
        data_done  = 1'b1;
        reg_wvalid = 1'b0;
      end
      cycle_count++;
      if (cycle_count > TIMEOUT) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        reg_awvalid = 1'b0;
        reg_wvalid  = 1'b0;
        return;
      end
    end

    // Response
    cycle_count = 0;
    forever begin
      reg_bready = cycle_count >= response_delay;
      next_cycle(sample);
      if (!sample.reset_n) begin
        reg_bready = 1'b0;
        return;
      end
      if (sample.bvalid && reg_bready) begin
        reg_bready = 1'b0;
        done       = 1'b1;
        return;
      end
      cycle_count++;
      if (cycle_count > TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", address));
        reg_bready = 1'b0;
        return;
      end
    end
  endtask

  // Address alone, to leave a write half done
  task automatic write_address_only(input logic [11:0] address);
    sample_t sample;
    reg_awvalid = 1'b1;
    reg_awaddr  = address;
    for (int i = 0; i < TIMEOUT; i++) begin
      next_cycle(sample);
      if (!sample.reset_n || sample.awready) begin
        reg_awvalid = 1'b0;
        return;
      end
    end
    fail($sformatf("write address 0x%03h not accepted", address));
    reg_awvalid = 1'b0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read_register(input logic [11:0] address, input int response_delay,
                               output logic [31:0] value, output bit done);
    sample_t sample;
    int      cycle_count;
    done        = 1'b0;
    value       = '0;
    cycle_count = 0;
    reg_arvalid = 1'b1;
    reg_araddr  = address;
    forever begin
      next_cycle(sample);
      if (!sample.reset_n) begin
        reg_arvalid = 1'b0;
        return;
      end
      if (sample.arready) begin
        reg_arvalid = 1'b0;
        break;
      end
      cycle_count++;
      if (cycle_count > TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        reg_arvalid = 1'b0;
        return;
      end
    end

    cycle_count = 0;
    forever begin
      reg_rready = cycle_count >= response_delay;
      next_cycle(sample);
      if (!sample.reset_n) begin
        reg_rready = 1'b0;
        return;
      end
      if (sample.rvalid && reg_rready) begin
        value      = sample.rdata;
        reg_rready = 1'b0;
        done       = 1'b1;
        return;
      end
      cycle_count++;
      if (cycle_count > TIMEOUT) begin
        fail($sformatf("no read data for 0x%03h", address));
        reg_rready = 1'b0;
        return;
      end
    end
  endtask

endmodule
