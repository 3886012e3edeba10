// ============================================================================
// four_state_sim.sv : unknown control outputs of the sfe netlist
// ============================================================================

`timescale 1ns/1ps

module four_state_sim;

  // Four core cycles (two register cycles) cover the top's two reset stages,
  // the cycle in which a bank's gate opens on its reset, and core_ready.
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 400;
  localparam int WAIT_LIMIT   = 200;

  localparam logic [15:0] QUEUE_ID = 16'h0123;
  localparam logic [31:0] ID_VALUE = 32'h5FE0_0100;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         reg_awvalid = 1'b0;
  logic         reg_awready;
  logic [11:0]  reg_awaddr = '0;
  logic         reg_wvalid = 1'b0;
  logic         reg_wready;
  logic [31:0]  reg_wdata = '0;
  logic [3:0]   reg_wstrb = '0;
  logic         reg_bvalid;
  logic         reg_bready = 1'b0;
  logic [1:0]   reg_bresp;
  logic         reg_arvalid = 1'b0;
  logic         reg_arready;
  logic [11:0]  reg_araddr = '0;
  logic         reg_rvalid;
  logic         reg_rready = 1'b0;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;

  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  logic [3:0]   wait_valid = '0;
  logic [3:0]   wait_ready;
  logic [3:0][127:0] wait_data = '0;
  logic [1:0]   wake_valid;
  logic [1:0]   wake_ready = 2'b11;
  logic [1:0][15:0]  wake_data;
  logic [1:0]   release_valid = '0;
  logic [1:0]   release_ready;
  logic [1:0][127:0] release_data = '0;

  // reg_clk rises with every second rising edge of clk
  always #0.5555 clk = ~clk;
  always #1.111  reg_clk = ~reg_clk;

  sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_awvalid    (reg_awvalid),
    .reg_awready    (reg_awready),
    .reg_awaddr     (reg_awaddr),
    .reg_wvalid     (reg_wvalid),
    .reg_wready     (reg_wready),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_bvalid     (reg_bvalid),
    .reg_bready     (reg_bready),
    .reg_bresp      (reg_bresp),
    .reg_arvalid    (reg_arvalid),
    .reg_arready    (reg_arready),
    .reg_araddr     (reg_araddr),
    .reg_rvalid     (reg_rvalid),
    .reg_rready     (reg_rready),
    .reg_rdata      (reg_rdata),
    .reg_rresp      (reg_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wait0_valid    (wait_valid[0]),
    .wait0_ready    (wait_ready[0]),
    .wait0_data     (wait_data[0]),
    .wait1_valid    (wait_valid[1]),
    .wait1_ready    (wait_ready[1]),
    .wait1_data     (wait_data[1]),
    .wait2_valid    (wait_valid[2]),
    .wait2_ready    (wait_ready[2]),
    .wait2_data     (wait_data[2]),
    .wait3_valid    (wait_valid[3]),
    .wait3_ready    (wait_ready[3]),
    .wait3_data     (wait_data[3]),
    .wake0_valid    (wake_valid[0]),
    .wake0_ready    (wake_ready[0]),
    .wake0_data     (wake_data[0]),
    .wake1_valid    (wake_valid[1]),
    .wake1_ready    (wake_ready[1]),
    .wake1_data     (wake_data[1]),
    .release0_valid (release_valid[0]),
    .release0_ready (release_ready[0]),
    .release0_data  (release_data[0]),
    .release1_valid (release_valid[1]),
    .release1_ready (release_ready[1]),
    .release1_data  (release_data[1])
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  int  cycle = 0;
  int  reset_end = 0;
  int  unknown_count = 0;
  int  errors = 0;
  bit  checking = 1'b0;

  task automatic report_unknown(string name, logic [63:0] value, int width);
    string bits;
    unknown_count++;
    if (unknown_count <= 20) begin
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      $display("UNKNOWN cycle %0d %s = %s", cycle, name, bits);
    end
  endtask

  task automatic check_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (^(value & mask) === 1'bx) begin
      report_unknown(name, value, width);
    end
  endtask

  // Outputs are sampled in the middle of the cycle. Data is checked only
  // while its valid is high.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int channel = 0; channel < 4; channel++) begin
        check_known($sformatf("wait%0d_ready", channel), 64'(wait_ready[channel]), 1);
      end
      for (int channel = 0; channel < 2; channel++) begin
        check_known($sformatf("release%0d_ready", channel), 64'(release_ready[channel]), 1);
        check_known($sformatf("wake%0d_valid", channel), 64'(wake_valid[channel]), 1);
        if (wake_valid[channel] === 1'b1) begin
          check_known($sformatf("wake%0d_data", channel), 64'(wake_data[channel]), 16);
        end
      end
      check_known("reg_awready", 64'(reg_awready), 1);
      check_known("reg_wready", 64'(reg_wready), 1);
      check_known("reg_bvalid", 64'(reg_bvalid), 1);
      check_known("reg_arready", 64'(reg_arready), 1);
      check_known("reg_rvalid", 64'(reg_rvalid), 1);
      if (reg_bvalid === 1'b1) begin
        check_known("reg_bresp", 64'(reg_bresp), 2);
      end
      if (reg_rvalid === 1'b1) begin
        check_known("reg_rdata", 64'(reg_rdata), 32);
        check_known("reg_rresp", 64'(reg_rresp), 2);
      end
      check_bank_ports();
    end
  end

  // Credit and wake handshakes between the top and each bank
  task automatic check_bank_ports();
    check_known("u_bank0.park_credit", 64'(dut.u_bank0.park_credit), 4);
    check_known("u_bank1.park_credit", 64'(dut.u_bank1.park_credit), 4);
    check_known("u_bank2.park_credit", 64'(dut.u_bank2.park_credit), 4);
    check_known("u_bank3.park_credit", 64'(dut.u_bank3.park_credit), 4);
    check_known("u_bank4.park_credit", 64'(dut.u_bank4.park_credit), 4);
    check_known("u_bank5.park_credit", 64'(dut.u_bank5.park_credit), 4);
    check_known("u_bank6.park_credit", 64'(dut.u_bank6.park_credit), 4);
    check_known("u_bank7.park_credit", 64'(dut.u_bank7.park_credit), 4);
    check_known("u_bank0.rel_credit", 64'(dut.u_bank0.rel_credit), 1);
    check_known("u_bank1.rel_credit", 64'(dut.u_bank1.rel_credit), 1);
    check_known("u_bank2.rel_credit", 64'(dut.u_bank2.rel_credit), 1);
    check_known("u_bank3.rel_credit", 64'(dut.u_bank3.rel_credit), 1);
    check_known("u_bank4.rel_credit", 64'(dut.u_bank4.rel_credit), 1);
    check_known("u_bank5.rel_credit", 64'(dut.u_bank5.rel_credit), 1);
    check_known("u_bank6.rel_credit", 64'(dut.u_bank6.rel_credit), 1);
    check_known("u_bank7.rel_credit", 64'(dut.u_bank7.rel_credit), 1);
    check_known("u_bank0.wake_valid", 64'(dut.u_bank0.wake_valid), 1);
    check_known("u_bank1.wake_valid", 64'(dut.u_bank1.wake_valid), 1);
    check_known("u_bank2.wake_valid", 64'(dut.u_bank2.wake_valid), 1);
    check_known("u_bank3.wake_valid", 64'(dut.u_bank3.wake_valid), 1);
    check_known("u_bank4.wake_valid", 64'(dut.u_bank4.wake_valid), 1);
    check_known("u_bank5.wake_valid", 64'(dut.u_bank5.wake_valid), 1);
    check_known("u_bank6.wake_valid", 64'(dut.u_bank6.wake_valid), 1);
    check_known("u_bank7.wake_valid", 64'(dut.u_bank7.wake_valid), 1);
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Inputs change on the falling edge of clk. A ready seen there holds to
  // the next rising edge, so valid and ready at that point mean a handshake.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  // The next rising edge of clk is also one of reg_clk
  task automatic next_register_cycle();
    @(negedge clk);
    while (reg_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d %s", cycle, message);
  endtask

  task automatic send_wait(logic [43:0] address, logic [31:0] value, logic [15:0] queue);
    int waited;
    next_cycle();
    wait_data[0] = '0;
    wait_data[0][43:0] = address;
    wait_data[0][75:44] = value;
    wait_data[0][110:108] = 3'd0;
    wait_data[0][111] = 1'b0;
    wait_data[0][127:112] = queue;
    wait_valid[0] = 1'b1;
    waited = 0;
    while (wait_ready[0] !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      fail("wait0_ready never rose");
    end
    next_cycle();
    wait_valid[0] = 1'b0;
  endtask

  task automatic send_release(logic [43:0] address, logic [63:0] value);
    int waited;
    next_cycle();
    release_data[0] = '0;
    release_data[0][43:0] = address;
    release_data[0][127:64] = value;
    release_valid[0] = 1'b1;
    waited = 0;
    while (release_ready[0] !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      fail("release0_ready never rose");
    end
    next_cycle();
    release_valid[0] = 1'b0;
  endtask

  task automatic expect_wake(int channel, logic [15:0] queue);
    int waited;
    waited = 0;
    while (wake_valid[channel] !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      fail($sformatf("no wake on wake%0d", channel));
    end else if (wake_data[channel] !== queue) begin
      fail($sformatf("wake%0d carries %h, %h expected", channel, wake_data[channel], queue));
    end else begin
      $display("TRANSFER cycle %0d wake%0d queue %h", cycle, channel, wake_data[channel]);
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    next_register_cycle();
    reg_araddr = address;
    reg_arvalid = 1'b1;
    reg_rready = 1'b1;
    waited = 0;
    while (reg_arready !== 1'b1 && waited < WAIT_LIMIT) begin
      next_register_cycle();
      waited++;
    end
    next_cycle();
    reg_arvalid = 1'b0;
    next_register_cycle();
    while (reg_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      next_register_cycle();
      waited++;
    end
    data = reg_rdata;
    if (waited == WAIT_LIMIT) begin
      fail($sformatf("register read of %h never completed", address));
    end
    next_cycle();
    reg_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;

    // Both resets for the pipelines' depth
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    next_register_cycle();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    reset_end = cycle;
    $display("RESET released at cycle %0d", cycle);

    // One wait woken by its release, address 0 in bank 0 on wake0
    send_wait(44'h0, 32'd5, QUEUE_ID);
    repeat (40) begin
      next_cycle();
    end
    send_release(44'h0, 64'd5);
    expect_wake(0, QUEUE_ID);

    // Register reads
    register_read(12'h000, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h, %h expected", data, ID_VALUE));
    end else begin
      $display("TRANSFER cycle %0d ID %h", cycle, data);
    end
    register_read(12'h008, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %h, core_ready expected", data));
    end else begin
      $display("TRANSFER cycle %0d STATUS %h", cycle, data);
    end

    repeat (IDLE_CYCLES) begin
      next_cycle();
    end

    // Result
    $display("RESULT cycles %0d unknown %0d errors %0d", cycle, unknown_count, errors);
    if (unknown_count == 0 && errors == 0) begin
      $display("FOUR-STATE PASS sfe: no unknown control output in %0d cycles after reset", cycle - reset_end);
    end else begin
      $display("FOUR-STATE FAIL sfe: %0d unknown control outputs, %0d errors", unknown_count, errors);
    end
    $finish;
  end

endmodule
