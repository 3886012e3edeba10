// ============================================================================
// sfe_tb_port_checker.sv : reset and handshake rules at the ports
// ============================================================================

module sfe_tb_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        enable,
  input  logic [3:0]  wait_ready,
  input  logic [1:0]  release_ready,
  input  logic [1:0]  wake_valid,
  input  logic [1:0]  wake_ready,
  input  logic [31:0] wake_data,
  input  logic        reg_awready,
  input  logic        reg_wready,
  input  logic        reg_arready,
  input  logic        reg_bvalid,
  input  logic        reg_bready,
  input  logic [1:0]  reg_bresp,
  input  logic        reg_rvalid,
  input  logic        reg_rready,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_rresp,
  output int          error_count
);

  longint     cycle;
  logic       core_reset_last;
  logic [1:0] wake_held;
  logic [31:0] wake_data_last;
  logic [1:0] reg_reset_history;
  logic       bvalid_held;
  logic       rvalid_held;
  logic [31:0] rdata_last;

  initial begin
    cycle             = 0;
    error_count       = 0;
    core_reset_last   = 1'b0;
    wake_held         = '0;
    wake_data_last    = '0;
    reg_reset_history = '0;
    bvalid_held       = 1'b0;
    rvalid_held       = 1'b0;
    rdata_last        = '0;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // ==========================================================================
  // Core ports
  // ==========================================================================

  // The first edge that samples rst_n low still shows the outputs of the
  // cycle before it, so the rules start one edge later.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (enable) begin
      if (core_reset_last) begin
        if (wait_ready != '0) begin
          fail($sformatf("wait ready 0x%h during or right after a core reset", wait_ready));
        end
        if (release_ready != '0) begin
          fail($sformatf("release ready 0x%h during or right after a core reset", release_ready));
        end
        if (wake_valid != '0) begin
          fail($sformatf("wake valid 0x%h during or right after a core reset", wake_valid));
        end
      end

      // Wake holds until taken
      for (int channel = 0; channel < 2; channel++) begin
        if (wake_held[channel] && rst_n && !core_reset_last) begin
          if (!wake_valid[channel]) begin
            fail($sformatf("wake%0d valid dropped before ready", channel));
          end else if (wake_data[16*channel +: 16] != wake_data_last[16*channel +: 16]) begin
            fail($sformatf("wake%0d data changed while waiting for ready", channel));
          end
        end
      end

    end
    for (int channel = 0; channel < 2; channel++) begin
      wake_held[channel] = wake_valid[channel] && !wake_ready[channel] && rst_n;
    end
    wake_data_last  = wake_data;
    core_reset_last = !rst_n;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(posedge reg_clk) begin
    if (enable) begin
      if (reg_reset_history != '0) begin
        if (reg_awready || reg_wready || reg_arready) begin
          fail("register port ready during or in the cycle after a register reset");
        end
        if (reg_bvalid || reg_rvalid) begin
          fail("register response valid during or right after a register reset");
        end
      end
      if (reg_bvalid && reg_bresp != 2'b00) begin
        fail($sformatf("write response %0d", reg_bresp));
      end
      if (reg_rvalid && reg_rresp != 2'b00) begin
        fail($sformatf("read response %0d", reg_rresp));
      end
      if (bvalid_held && reg_rst_n && reg_reset_history == '0 && !reg_bvalid) begin
        fail("write response valid dropped before ready");
      end
      if (rvalid_held && reg_rst_n && reg_reset_history == '0) begin
        if (!reg_rvalid) begin
          fail("read data valid dropped before ready");
        end else if (reg_rdata != rdata_last) begin
          fail("read data changed while waiting for ready");
        end
      end
    end
    bvalid_held       = reg_bvalid && !reg_bready && reg_rst_n;
    rvalid_held       = reg_rvalid && !reg_rready && reg_rst_n;
    rdata_last        = reg_rdata;
    reg_reset_history = {reg_reset_history[0], !reg_rst_n};
  end

endmodule
