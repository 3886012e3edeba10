// ============================================================================
// sfe_tb.sv : self-checking testbench of the wait engine
// ============================================================================

module sfe_tb;

  import sfe_model_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam string  SIGNATURE_FILE  = "tests/cases/signatures.hex";

  // Release operations
  localparam int STORE = 0;
  localparam int ADD   = 1;

  // Add-of-zero policy after a wait handshake
  localparam int ADD_ZERO_OFF    = 0;
  localparam int ADD_ZERO_QUEUE  = 1;
  localparam int ADD_ZERO_STREAM = 2;

  // Wake ready policy
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  typedef struct {
    wait_command_t command;
    longint        at;
    int            add_zero;
  } wait_item_t;

  typedef struct {
    int          kind;
    logic [43:0] address;
    logic        size64;
    logic [63:0] operand;
    longint      at;
  } release_item_t;

  // A retried wait that its parser sends again on its channel at cycle at
  typedef struct {
    wait_command_t command;
    int            channel;
    longint        at;
  } resend_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real  period_ns;
  int   half_high_ps;
  int   half_low_ps;

  // reg_clk toggles at every clk rising edge, so its rising edges fall on
  // every second clk rising edge, in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    half_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    half_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - half_high_ps;
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(half_low_ps * 1ps);
      clk     = 1'b1;
      reg_clk = !reg_clk;
      #(half_high_ps * 1ps);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]   wait_valid;
  logic [3:0]   wait_ready;
  logic [127:0] wait_data [4];
  logic [1:0]   release_valid;
  logic [1:0]   release_ready;
  logic [127:0] release_data [2];
  logic [1:0]   wake_valid;
  logic [1:0]   wake_ready;
  logic [15:0]  wake_data [2];

  logic        reg_awvalid;
  logic        reg_awready;
  logic [11:0] reg_awaddr;
  logic        reg_wvalid;
  logic        reg_wready;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_bvalid;
  logic        reg_bready;
  logic [1:0]  reg_bresp;
  logic        reg_arvalid;
  logic        reg_arready;
  logic [11:0] reg_araddr;
  logic        reg_rvalid;
  logic        reg_rready;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_rresp;

  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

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
  // Register master, port rules and signature
  // ==========================================================================

  int master_errors;
  int checker_errors;
  bit checks_on;

  sfe_tb_register_master u_register_master (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_awvalid (reg_awvalid),
    .reg_awready (reg_awready),
    .reg_awaddr  (reg_awaddr),
    .reg_wvalid  (reg_wvalid),
    .reg_wready  (reg_wready),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_bvalid  (reg_bvalid),
    .reg_bready  (reg_bready),
    .reg_arvalid (reg_arvalid),
    .reg_arready (reg_arready),
    .reg_araddr  (reg_araddr),
    .reg_rvalid  (reg_rvalid),
    .reg_rready  (reg_rready),
    .reg_rdata   (reg_rdata),
    .error_count (master_errors)
  );

  sfe_tb_port_checker u_port_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .enable        (checks_on),
    .wait_ready    (wait_ready),
    .release_ready (release_ready),
    .wake_valid    (wake_valid),
    .wake_ready    (wake_ready),
    .wake_data     ({wake_data[1], wake_data[0]}),
    .reg_awready   (reg_awready),
    .reg_wready    (reg_wready),
    .reg_arready   (reg_arready),
    .reg_bvalid    (reg_bvalid),
    .reg_bready    (reg_bready),
    .reg_bresp     (reg_bresp),
    .reg_rvalid    (reg_rvalid),
    .reg_rready    (reg_rready),
    .reg_rdata     (reg_rdata),
    .reg_rresp     (reg_rresp),
    .error_count   (checker_errors)
  );

  // Data enters only while its valid is high. scan_out is left out, since
  // the netlist drives it from the scan chains.
  localparam int SIGNATURE_WIDTH = 81;

  logic [SIGNATURE_WIDTH-1:0] signature_sample;
  logic [31:0]                signature;

  assign signature_sample = {
    reg_rvalid ? reg_rresp : 2'b00,
    reg_rvalid ? reg_rdata : 32'd0,
    reg_rvalid,
    reg_bvalid ? reg_bresp : 2'b00,
    reg_bvalid,
    reg_arready,
    reg_wready,
    reg_awready,
    wake_valid[1] ? wake_data[1] : 16'd0,
    wake_valid[1],
    wake_valid[0] ? wake_data[0] : 16'd0,
    wake_valid[0],
    release_ready,
    wait_ready
  };

  sfe_tb_signature #(
    .WIDTH (SIGNATURE_WIDTH)
  ) u_signature (
    .clk    (clk),
    .enable (checks_on),
    .sample (signature_sample),
    .crc    (signature)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sfe_model      model;
  longint        cycle;
  longint        random_state;
  string         test_name;
  int            seed;
  int            test_errors;

  wait_item_t    wait_queue [4][$];
  release_item_t release_queue [2][$];
  release_item_t pending_add_zero [8][$];
  bit            busy_queue [int];
  resend_t       resends [$];

  // Retries of each queue, in a row since its last wake and in all
  int            retry_count [int];
  int            retry_total [int];

  int            add_zero_mode;
  int            wake_ready_mode [2];
  int            wake_ready_percent [2];
  bit            stream_on;
  int            stream_store_percent;

  // Port counts since the last clear, for the counter registers
  longint        waits_counted;
  longint        releases_counted;
  longint        wakes_counted;
  longint        retries_counted;
  bit            retries_checked;
  bit            plain_queues;
  bit            count_enable;
  bit            counters_known;
  bit            stalls_expected_zero;

  // Handshake log of the current cycle
  longint        last_wait_cycle [4];
  longint        last_release_cycle [2];
  longint        release_handshakes;
  longint        release_stalls [2];
  longint        releases_taken [2] = '{0, 0};
  int            bank_releases [8];

  // Wait ports held not ready under a presented wait, in cycles
  longint        wait_stop_run [4];
  longint        wait_stop_longest [4];

  // Last cycle with each wake port not ready
  longint        wake_ready_low_cycle [2];

  // Wake bound with wakeN_ready high, counted from the release handshake
  localparam longint WAKE_BOUND_CYCLES = 2400;

  initial begin
    model                = new();
    model.wake_timeout   = WAKE_BOUND_CYCLES;
    cycle                = 0;
    test_errors          = 0;
    add_zero_mode        = ADD_ZERO_QUEUE;
    wake_ready_mode      = '{READY_HIGH, READY_HIGH};
    wake_ready_percent   = '{100, 100};
    stream_on            = 1'b0;
    stream_store_percent = 75;
    waits_counted        = 0;
    releases_counted     = 0;
    wakes_counted        = 0;
    retries_counted      = 0;
    retries_checked      = 1'b0;
    plain_queues         = 1'b0;
    wait_stop_run        = '{0, 0, 0, 0};
    wait_stop_longest    = '{0, 0, 0, 0};
    wake_ready_low_cycle = '{0, 0};
    count_enable         = 1'b1;
    counters_known       = 1'b1;
    stalls_expected_zero = 1'b1;
    release_handshakes   = 0;
    release_stalls       = '{0, 0};
    bank_releases        = '{default: 0};
    checks_on            = 1'b0;
    last_wait_cycle      = '{-1, -1, -1, -1};
    last_release_cycle   = '{-1, -1};
    wait_valid           = '0;
    release_valid        = '0;
    wake_ready           = '0;
    foreach (wait_data[i]) begin
      wait_data[i] = '0;
    end
    foreach (release_data[i]) begin
      release_data[i] = '0;
    end
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats whatever the simulator seeds
  function automatic longint next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    longint value;
    value = next_random();
    return int'((value >> 16) & 64'h7FFF_FFFF) % limit;
  endfunction

  function automatic bit chance(int percent);
    int draw;
    draw = random_below(100);
    return draw < percent;
  endfunction

  // ==========================================================================
  // Port engine
  // ==========================================================================

  function automatic logic [63:0] release_value(release_item_t item);
    logic [63:0] word;
    logic [31:0] half;
    word = model.memory_word(word_of(item.address));
    if (item.size64) begin
      return item.kind == ADD ? word + item.operand : item.operand;
    end
    half = item.address[0] ? word[63:32] : word[31:0];
    half = item.kind == ADD ? half + item.operand[31:0] : item.operand[31:0];
    if (item.address[0]) begin
      word[63:32] = half;
    end else begin
      word[31:0] = half;
    end
    return word;
  endfunction

  function automatic logic [127:0] release_payload(release_item_t item);
    logic [127:0] data;
    data = pack_release(item.address, item.size64, release_value(item));
    // Reserved bits carry noise, since the engine must ignore them
    data[63:45] = 19'(next_random());
    return data;
  endfunction

  function automatic logic [127:0] wait_payload(wait_command_t command);
    logic [127:0] data;
    data = pack_wait(command);
    if (!command.size64) begin
      data[107:76] = 32'(next_random());
    end
    return data;
  endfunction

  function automatic void queue_add_zero(int channel, wait_command_t command, int mode);
    release_item_t item;
    item.kind    = ADD;
    item.address = command.address;
    item.size64  = command.size64;
    item.operand = '0;
    item.at      = 0;
    if (mode == ADD_ZERO_STREAM) begin
      pending_add_zero[bank_of(command.address)].push_back(item);
    end else begin
      release_queue[channel % 2].push_back(item);
    end
  endfunction

  always @(posedge clk) begin : port_engine
    bit wait_taken [4];
    bit release_taken [2];

    cycle = cycle + 1;

    // Wakes first, then waits by channel, then releases by channel
    for (int channel = 0; channel < 2; channel++) begin
      if (!wake_ready[channel]) begin
        wake_ready_low_cycle[channel] = cycle;
      end
      if (wake_valid[channel] && wake_ready[channel]) begin
        int answered;
        answered = wake_queue_of(wake_data[channel]);
        if (wake_is_retry(wake_data[channel])) begin
          retry_wait(channel, answered);
        end else begin
          model.wake_handshake(cycle, channel, 16'(answered));
          busy_queue.delete(answered);
          retry_count.delete(answered);
        end
        if (count_enable) begin
          wakes_counted++;
          retries_counted += wake_data[channel][15];
        end
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      wait_taken[channel] = wait_valid[channel] && wait_ready[channel];
      wait_stop_run[channel] = wait_valid[channel] && !wait_ready[channel] && rst_n ? wait_stop_run[channel] + 1 : 0;
      if (wait_stop_run[channel] > wait_stop_longest[channel]) begin
        wait_stop_longest[channel] = wait_stop_run[channel];
      end
      if (wait_taken[channel]) begin
        wait_item_t item;
        item = wait_queue[channel].pop_front();
        last_wait_cycle[channel] = cycle;
        if (rst_n) begin
          model.wait_handshake(cycle, channel, wait_data[channel]);
          if (count_enable) begin
            waits_counted++;
          end
          if (item.add_zero != ADD_ZERO_OFF) begin
            queue_add_zero(channel, item.command, item.add_zero);
          end
        end else begin
          busy_queue.delete(int'(item.command.queue_id));
        end
      end
    end

    for (int channel = 0; channel < 2; channel++) begin
      release_taken[channel] = release_valid[channel] && release_ready[channel];
      if (release_valid[channel] && !release_ready[channel]) begin
        release_stalls[channel]++;
      end
      if (release_taken[channel]) begin
        void'(release_queue[channel].pop_front());
        last_release_cycle[channel] = cycle;
        model.release_handshake(cycle, channel, release_data[channel]);
        release_handshakes++;
        releases_taken[channel]++;
        bank_releases[bank_of(release_data[channel][43:0])]++;
        if (count_enable && rst_n) begin
          releases_counted++;
        end
      end
    end

    // Core reset drops every wait in the engine
    if (!rst_n) begin
      foreach (model.records[queue_id]) begin
        if (model.records[queue_id].parked) begin
          busy_queue.delete(queue_id);
        end
      end
      model.reset(cycle);
      bank_releases    = '{default: 0};
      waits_counted    = 0;
      releases_counted = 0;
      wakes_counted    = 0;
      retries_counted  = 0;
    end
    model.check_deadlines(cycle);

    // Resends that are due join the back of their channel's queue
    while (resends.size() > 0 && resends[0].at <= cycle + 1) begin
      resend_t resend;
      resend = resends.pop_front();
      wait_queue[resend.channel].push_back('{command: resend.command, at: 0, add_zero: ADD_ZERO_QUEUE});
    end

    // Next wait on each channel
    for (int channel = 0; channel < 4; channel++) begin
      if (!wait_valid[channel] || wait_taken[channel]) begin
        if (wait_queue[channel].size() > 0 && wait_queue[channel][0].at <= cycle + 1) begin
          wait_valid[channel] <= 1'b1;
          wait_data[channel]  <= wait_payload(wait_queue[channel][0].command);
        end else begin
          wait_valid[channel] <= 1'b0;
        end
      end
    end

    // Next release on each channel
    for (int channel = 0; channel < 2; channel++) begin
      if (!release_valid[channel] || release_taken[channel]) begin
        if (stream_on && release_queue[channel].size() == 0) begin
          release_queue[channel].push_back(stream_release(channel, cycle + 1));
        end
        if (release_queue[channel].size() > 0 && release_queue[channel][0].at <= cycle + 1) begin
          release_valid[channel] <= 1'b1;
          release_data[channel]  <= release_payload(release_queue[channel][0]);
        end else begin
          release_valid[channel] <= 1'b0;
        end
      end
    end

    // Wake ready does not look at valid
    for (int channel = 0; channel < 2; channel++) begin
      case (wake_ready_mode[channel])
        READY_HIGH: wake_ready[channel] <= 1'b1;
        READY_LOW:  wake_ready[channel] <= 1'b0;
        default:    wake_ready[channel] <= chance(wake_ready_percent[channel]);
      endcase
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A queue ID is not reused within a run, so that every check by queue ID
  // sees the wait it means
  function automatic int free_queue();
    int queue_id;
    do begin
      queue_id = random_below(plain_queues ? 32768 : 65536);
    end while (busy_queue.exists(queue_id) || model.records.exists(queue_id));
    return queue_id;
  endfunction

  function automatic wait_command_t make_wait(logic [43:0] address, logic [2:0] predicate, logic size64,
                                              logic [63:0] value, int queue_id);
    wait_command_t command;
    command.address   = address;
    command.predicate = predicate;
    command.size64    = size64;
    command.value     = value;
    command.queue_id  = 16'(queue_id);
    return command;
  endfunction

  // Queues a wait and returns its queue ID. at is the earliest handshake cycle.
  function automatic int send_wait(int channel, logic [43:0] address, logic [2:0] predicate, logic size64,
                                   logic [63:0] value, longint at = 0, int chosen_queue = -1);
    wait_item_t item;
    int         queue_id;
    queue_id = chosen_queue >= 0 ? chosen_queue : free_queue();
    busy_queue[queue_id] = 1'b1;
    item.command  = make_wait(address, predicate, size64, value, queue_id);
    item.at       = at;
    item.add_zero = add_zero_mode;
    wait_queue[channel].push_back(item);
    return queue_id;
  endfunction

  function automatic void send_release(int channel, int kind, logic [43:0] address, logic size64,
                                       logic [63:0] operand, longint at = 0);
    release_item_t item;
    item.kind    = kind;
    item.address = address;
    item.size64  = size64;
    item.operand = operand;
    item.at      = at;
    release_queue[channel].push_back(item);
  endfunction

  function automatic bit queues_empty();
    if (resends.size() > 0) begin
      return 1'b0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (wait_queue[channel].size() > 0) begin
        return 1'b0;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (release_queue[channel].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void fail(string text);
    test_errors++;
    if (test_errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Until every queued transfer is taken and every required wake delivered
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while ((!queues_empty() || model.outstanding_required() > 0) && waited < limit) begin
      step(8);
      waited += 8;
    end
    if (!queues_empty()) begin
      fail($sformatf("transfers still queued after %0d cycles", limit));
    end
    step(40);
  endtask

  task automatic expect_woken(input int queue_id, input string text);
    if (!model.was_woken(queue_id)) begin
      fail($sformatf("%s: queue 0x%04h not woken", text, queue_id));
    end
  endtask

  task automatic expect_parked(input int queue_id, input string text);
    if (!model.is_parked(queue_id)) begin
      fail($sformatf("%s: queue 0x%04h not parked", text, queue_id));
    end
  endtask

  // A full bank answers a park with a retry once the add of zero after the
  // wait has been processed, which the wake bound covers, so no wait port
  // may stay closed longer than that under a presented wait.
  localparam longint WAIT_STOP_LIMIT = WAKE_BOUND_CYCLES;

  task automatic expect_ports_open(input string text);
    $display("NOTE %s: longest wait port stops %0d, %0d, %0d and %0d cycles", text, wait_stop_longest[0],
             wait_stop_longest[1], wait_stop_longest[2], wait_stop_longest[3]);
    for (int channel = 0; channel < 4; channel++) begin
      if (wait_stop_longest[channel] > WAIT_STOP_LIMIT) begin
        fail($sformatf("%s: wait%0d_ready stayed low for %0d cycles under a presented wait", text, channel,
                       wait_stop_longest[channel]));
      end
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input int data_lead = 0,
                                input logic [3:0] strobe = 4'hF);
    bit done;
    u_register_master.write_register(address, value, strobe, data_lead, 0, done);
    if (!done) begin
      fail($sformatf("write of 0x%03h did not complete", address));
    end
    if (strobe[0] && address == 12'h004) begin
      count_enable = value[0];
    end
    if (strobe[0] && address == 12'h00C && value[0]) begin
      waits_counted    = 0;
      releases_counted = 0;
      wakes_counted    = 0;
      retries_counted  = 0;
    end
    @(negedge clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input int response_delay = 0);
    bit done;
    u_register_master.read_register(address, response_delay, value, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
    @(negedge clk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string text);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", text, address, value, expected));
    end
  endtask

  // A bank can still be walking long chains well after the last transfer,
  // and parks append only when their bucket's walk ends, so the occupancy is
  // read again until it settles.
  task automatic expect_occupancy(input int bank, input string text);
    logic [31:0] value;
    for (int waited = 0; waited <= 2000; waited += 100) begin
      read_register(12'h020 + 12'(4 * bank), value);
      if (value == 32'(model.parked_in_bank(bank))) begin
        return;
      end
      step(100);
    end
    fail($sformatf("%s, OCCUPANCY %0d: reads %0d, expected %0d", text, bank, value, model.parked_in_bank(bank)));
  endtask

  // Counters and occupancy against the bench's own counts, at a quiet point
  task automatic check_counters(input string text);
    if (counters_known) begin
      expect_register(12'h010, 32'(waits_counted), {text, ", WAITS"});
      expect_register(12'h014, 32'(releases_counted), {text, ", RELEASES"});
      expect_register(12'h018, 32'(wakes_counted), {text, ", WAKES"});
      if (retries_checked) begin
        expect_register(12'h01C, 32'(retries_counted), {text, ", RETRIES"});
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      expect_occupancy(bank, text);
      if (stalls_expected_zero) begin
        expect_register(12'h040 + 12'(4 * bank), 32'd0, $sformatf("%s, STALLS %0d", text, bank));
      end
    end
  endtask

  // ==========================================================================
  // Address pool and random traffic
  // ==========================================================================

  logic [43:0] pool [$];
  bit          traffic_on;
  int          traffic_wait_percent;
  int          traffic_release_percent;
  int          traffic_reserved_budget;
  int          traffic_busy_limit;

  initial begin
    traffic_on              = 1'b0;
    traffic_wait_percent    = 20;
    traffic_release_percent = 25;
    traffic_reserved_budget = 0;
    traffic_busy_limit      = 200;
  end

  // Words collide on purpose. A third of them share bucket 7 of their bank,
  // and half of them sit in banks 2 and 5.
  task automatic build_pool(input int words);
    pool.delete();
    for (int i = 0; i < words; i++) begin
      int bank;
      int bucket;
      case (i % 4)
        0:       bank = 2;
        1:       bank = 5;
        default: bank = random_below(8);
      endcase
      bucket = (i % 3 == 0) ? 7 : random_below(BUCKETS);
      pool.push_back(make_address(bank, bucket, 1 + i, 1'b0));
    end
  endtask

  function automatic logic [63:0] small_value(logic size64);
    if (size64) begin
      return {32'(random_below(2)), 32'(random_below(8))};
    end
    return 64'(random_below(8));
  endfunction

  // A predicate and compare value that some small value satisfies
  function automatic void random_predicate(logic size64, output logic [2:0] predicate, output logic [63:0] value);
    predicate = 3'(random_below(6));
    value     = small_value(size64);
    if (predicate == GREATER && value[31:0] == 32'd7) begin
      value[31:0] = 32'd6;
    end
    if (predicate == LESS && value == 64'd0) begin
      value = 64'd1;
    end
  endfunction

  always @(negedge clk) begin : random_traffic
    if (traffic_on) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (wait_queue[channel].size() < 2 && busy_queue.size() < traffic_busy_limit &&
            chance(traffic_wait_percent)) begin
          logic [43:0] address;
          logic        size64;
          logic [2:0]  predicate;
          logic [63:0] value;
          address = pool[random_below(pool.size())];
          size64  = chance(40);
          if (!size64) begin
            address[0] = chance(50);
          end else if (chance(10)) begin
            address[0] = 1'b1;
          end
          random_predicate(size64, predicate, value);
          if (traffic_reserved_budget > 0 && chance(2)) begin
            predicate = 3'(6 + random_below(2));
            traffic_reserved_budget--;
          end
          void'(send_wait(channel, address, predicate, size64, value));
        end
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (release_queue[channel].size() < 2 && chance(traffic_release_percent)) begin
          logic [43:0] address;
          logic        size64;
          address = pool[random_below(pool.size())];
          size64  = chance(40);
          address[0] = chance(50);
          if (chance(25)) begin
            send_release(channel, ADD, address, size64, 64'd1);
          end else begin
            send_release(channel, STORE, address, size64, small_value(size64));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sustained release stream
  // ==========================================================================

  // Each channel steps through all eight banks, channel 1 four banks
  // behind channel 0, so the two always go to different banks.
  logic [43:0] semaphore_words [8][$];
  logic [43:0] scratch_words [8][$];

  function automatic release_item_t stream_release(int channel, longint at);
    release_item_t item;
    int            bank;
    bank = int'((at + 4 * channel) % 8);
    if (pending_add_zero[bank].size() > 0) begin
      item = pending_add_zero[bank].pop_front();
    end else if (chance(100 - stream_store_percent)) begin
      item.kind    = ADD;
      item.address = semaphore_words[bank][random_below(semaphore_words[bank].size())];
      item.size64  = 1'b1;
      item.operand = 64'd1;
    end else begin
      item.kind    = STORE;
      item.address = scratch_words[bank][random_below(scratch_words[bank].size())];
      item.size64  = chance(50);
      item.operand = next_random();
    end
    item.at = 0;
    return item;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  // Ready on every wait and release port within 16 cycles of the reset end
  task automatic expect_ready_after_reset(input string text);
    logic [3:0] wait_seen;
    logic [1:0] release_seen;
    wait_seen    = '0;
    release_seen = '0;
    for (int i = 0; i < 16; i++) begin
      step(1);
      wait_seen    = wait_seen | wait_ready;
      release_seen = release_seen | release_ready;
    end
    if (wait_seen != 4'hF || release_seen != 2'h3) begin
      fail($sformatf("%s: ports not ready 16 cycles after the reset (wait 0x%h, release 0x%h)",
                     text, wait_seen, release_seen));
    end
  endtask

  // ==========================================================================
  // Run ordering
  // ==========================================================================

  // Fills a bank with waiters that nothing satisfies yet, eight to a word
  // and one word to a bucket, and returns the words.
  task automatic fill_bank(input int bank, input int count, input logic [63:0] value, output logic [43:0] words [$],
                           input bit add_zero = 1'b0);
    int saved_mode;
    saved_mode = add_zero_mode;
    add_zero_mode = add_zero ? ADD_ZERO_QUEUE : ADD_ZERO_OFF;
    words.delete();
    for (int i = 0; i < (count + 7) / 8; i++) begin
      words.push_back(make_address(bank, 40 + i % (BUCKETS - 40), 100 + i, 1'b0));
    end
    for (int i = 0; i < count; i++) begin
      void'(send_wait(i % 4, words[i / 8], EQUAL, 1'b1, value));
    end
    add_zero_mode = saved_mode;
    settle(4000);
  endtask

  task automatic drain_word(input logic [43:0] word, input logic [63:0] value);
    send_release(0, STORE, word, 1'b1, value);
    settle(4000);
  endtask

  task automatic drain_words(input logic [43:0] words [$], input logic [63:0] value);
    for (int i = 0; i < words.size(); i++) begin
      send_release(i % 2, STORE, words[i], 1'b1, value);
    end
    settle(4000);
  endtask

  // Holds a bank busy: a chain of waiters in one bucket and a release that walks it
  task automatic long_walk(input int bank, input int bucket, input int length, output logic [43:0] word);
    int saved_mode;
    saved_mode = add_zero_mode;
    add_zero_mode = ADD_ZERO_OFF;
    word = make_address(bank, bucket, 900 + bucket, 1'b0);
    for (int i = 0; i < length; i++) begin
      void'(send_wait(i % 4, word, EQUAL, 1'b1, 64'hFFFF));
    end
    add_zero_mode = saved_mode;
    settle(2000);
  endtask

  // Sixteen waits to one bucket behind an older waiter, four on each channel.
  // Parks arrive faster than the bank appends them, so every slot in turn
  // has a younger park of its bucket queued behind it. In the first pass
  // the release comes while the parks still append, in the second after.
  task automatic append_queue_sweep();
    logic [43:0] resident;
    logic [43:0] word;
    int          resident_queue;
    int          queues [$];
    longint      start;

    add_zero_mode = ADD_ZERO_OFF;
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 8; bank++) begin
        resident = make_address(bank, 56, 7900 + 16 * pass + bank, 1'b0);
        word     = make_address(bank, 56, 7940 + 16 * pass + bank, 1'b1);
        resident_queue = send_wait(bank % 4, resident, EQUAL, 1'b1, 64'd3);
        settle_short(100);
        step(20);

        start = cycle + 4;
        queues.delete();
        for (int i = 0; i < 16; i++) begin
          queues.push_back(send_wait(i % 4, word, EQUAL, 1'b0, 64'd3, start));
        end
        if (pass == 0) begin
          send_release(bank % 2, STORE, word, 1'b1, {32'd3, 32'd0}, start + 24);
        end else begin
          settle_short(400);
          step(20);
          foreach (queues[i]) begin
            expect_parked(queues[i], $sformatf("sixteen waits to one bucket of bank %0d, before the release", bank));
          end
          send_release(bank % 2, STORE, word, 1'b1, {32'd3, 32'd0});
        end
        settle_short(600);
        step(10);

        // A wait taken after the release may stay parked, and gets its add of zero
        foreach (queues[i]) begin
          if (pass == 0 && model.is_parked(queues[i]) && model.satisfied_at_handshake(queues[i])) begin
            send_release(0, ADD, word, 1'b0, 64'd0);
            settle_short(200);
          end
          expect_woken(queues[i], $sformatf("sixteen waits to one bucket of bank %0d, pass %0d", bank, pass));
        end
        expect_parked(resident_queue, $sformatf("older waiter of the bucket in bank %0d", bank));
        send_release((bank + 1) % 2, STORE, resident, 1'b1, 64'd3);
        settle_short(200);
        expect_woken(resident_queue, $sformatf("older waiter of the bucket in bank %0d", bank));
      end
    end

    // Two channels alternate, so that each park takes the slot right behind
    // a park of the other channel. The release reaches the bucket while the
    // four parks still append one behind the other.
    for (int bank = 0; bank < 8; bank++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          if (second == first) begin
            continue;
          end
          word  = make_address(bank, 57, sweep_tag(), 1'b0);
          start = cycle + 4;
          queues.delete();
          for (int i = 0; i < 4; i++) begin
            queues.push_back(send_wait(i % 2 == 0 ? first : second, word, EQUAL, 1'b1, 64'd3, start + i));
          end
          send_release(bank % 2, STORE, word, 1'b1, 64'd3, start + 12);
          settle_short(300);
          foreach (queues[i]) begin
            expect_woken(queues[i], $sformatf("alternating parks of wait%0d and wait%0d in bank %0d", first, second, bank));
          end
        end
      end
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  task automatic run_ordering();
    logic [43:0] words [$];
    logic [43:0] address;
    logic [43:0] other;
    logic [43:0] chain_word;
    int          queue_id;
    int          queues [$];
    longint      start;

    // A full bank races a wait, whose park must still see the release
    $display("CASE full bank race");
    fill_bank(3, 128, 64'h77, words);
    address = make_address(3, 5, 7, 1'b0);
    start = cycle + 4;
    queue_id = send_wait(0, address, GREATER_OR_EQUAL, 1'b1, 64'd10, start);
    send_release(0, STORE, address, 1'b1, 64'd11, start + 1);
    for (int i = 0; i < 16; i++) begin
      send_release(i % 2, STORE, make_address(3, 20 + i, 300 + i, 1'b0), 1'b1, 64'(i), start + 2);
    end
    settle(2000);
    expect_woken(queue_id, "full bank race");
    drain_words(words, 64'h77);

    // Eight waits to one bank, then the release
    $display("CASE eight waits to one bank");
    address = make_address(5, 9, 11, 1'b0);
    queues.delete();
    start = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      queues.push_back(send_wait(i % 4, make_address(5, 9, 11, i % 2), EQUAL, 1'b0, 64'd3, start));
    end
    send_release(1, STORE, address, 1'b1, {32'd3, 32'd3}, start + 2);
    settle(1000);
    foreach (queues[i]) begin
      expect_woken(queues[i], "eight waits to one bank");
    end

    $display("CASE sixteen waits to one bucket in every bank");
    append_queue_sweep();

    // Semaphore reuse, where an old release of the value must not wake the new wait
    $display("CASE semaphore reuse");
    address = make_address(6, 17, 5, 1'b0);
    queue_id = send_wait(0, address, EQUAL, 1'b0, 64'd1);
    settle(200);
    send_release(0, STORE, address, 1'b0, 64'd1);
    settle(200);
    expect_woken(queue_id, "semaphore reuse, first wait");
    send_release(1, STORE, address, 1'b0, 64'd0);
    step(2);
    queue_id = send_wait(2, address, EQUAL, 1'b0, 64'd1);
    settle(200);
    step(100);
    expect_parked(queue_id, "semaphore reuse, second wait");
    send_release(0, STORE, address, 1'b0, 64'd1);
    settle(200);
    expect_woken(queue_id, "semaphore reuse, second wait");

    // Two writes across the release channels behind a stalled bank
    $display("CASE release reorder under backpressure");
    address = make_address(4, 12, 21, 1'b0);
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b1, 64'd1));
    queues.push_back(send_wait(1, address, EQUAL, 1'b1, 64'd2));
    long_walk(4, 30, 40, chain_word);
    // Five walks fill the bank's release queue from release0, so the two
    // writes wait in the input buffers, the older one on release1.
    start = cycle + 2;
    for (int i = 0; i < 5; i++) begin
      send_release(0, STORE, chain_word, 1'b1, 64'(i), start);
    end
    send_release(1, STORE, address, 1'b1, 64'd1, start + 6);
    send_release(0, STORE, address, 1'b1, 64'd2, start + 7);
    settle(3000);
    expect_woken(queues[0], "release reorder, first value");
    expect_woken(queues[1], "release reorder, second value");
    if (model.wake_cycle_of(queues[0]) > model.wake_cycle_of(queues[1])) begin
      fail("release reorder: the wake of the second value came first");
    end
    drain_word(chain_word, 64'hFFFF);

    // Waits to one word on different channels keep their handshake order
    $display("CASE cross-channel order");
    address = make_address(3, 14, 31, 1'b0);
    other   = make_address(5, 2, 32, 1'b0);
    queues.delete();
    add_zero_mode = ADD_ZERO_OFF;
    start = cycle + 4;
    void'(send_wait(0, other, EQUAL, 1'b1, 64'hFFFF, start));
    void'(send_wait(1, make_address(5, 3, 33, 1'b0), EQUAL, 1'b1, 64'hFFFF, start));
    queues.push_back(send_wait(1, address, EQUAL, 1'b1, 64'd4, start + 1));
    queues.push_back(send_wait(2, address, EQUAL, 1'b1, 64'd4, start + 2));
    send_release(0, STORE, address, 1'b1, 64'd4, start + 12);
    settle(500);
    add_zero_mode = ADD_ZERO_QUEUE;
    expect_woken(queues[0], "cross-channel order");
    expect_woken(queues[1], "cross-channel order");
    if (model.wake_cycle_of(queues[0]) >= model.wake_cycle_of(queues[1])) begin
      fail("cross-channel order: the later wait woke first");
    end
    drain_word(other, 64'hFFFF);
    drain_word(make_address(5, 3, 33, 1'b0), 64'hFFFF);

    // Overwritten value in a busy bank (5 then 0 queued, then a wait for 5)
    $display("CASE overwritten value in a busy bank");
    address = make_address(2, 3, 41, 1'b0);
    long_walk(2, 50, 40, chain_word);
    start = cycle + 2;
    send_release(0, STORE, chain_word, 1'b1, 64'd1, start);
    send_release(0, STORE, address, 1'b0, 64'd5, start + 1);
    send_release(0, STORE, address, 1'b0, 64'd0, start + 2);
    queue_id = send_wait(3, address, EQUAL, 1'b0, 64'd5, start + 4);
    settle(1000);
    step(100);
    expect_parked(queue_id, "overwritten value");
    send_release(1, STORE, address, 1'b0, 64'd5);
    settle(1000);
    expect_woken(queue_id, "overwritten value, later write");
    drain_word(chain_word, 64'hFFFF);

    // A value older than 16 bank releases needs the add of zero
    $display("CASE value older than 16 releases");
    address = make_address(7, 8, 51, 1'b1);
    send_release(0, STORE, address, 1'b0, 64'd7);
    for (int i = 0; i < 20; i++) begin
      send_release(i % 2, STORE, make_address(7, 10 + i, 500 + i, 1'b0), 1'b1, 64'(i));
    end
    settle(500);
    add_zero_mode = ADD_ZERO_OFF;
    queue_id = send_wait(1, address, EQUAL, 1'b0, 64'd7);
    add_zero_mode = ADD_ZERO_QUEUE;
    settle(200);
    step(100);
    expect_parked(queue_id, "old value without the add of zero");
    send_release(1, ADD, address, 1'b0, 64'd0);
    settle(500);
    expect_woken(queue_id, "old value after the add of zero");

    // 32-bit write completes a 64-bit value (byte address 0x1000)
    $display("CASE 32-bit write under a 64-bit wait");
    address = 44'h400;
    send_release(0, STORE, address, 1'b1, 64'h0000_0001_0000_0000);
    settle(100);
    queue_id = send_wait(0, address, EQUAL, 1'b1, 64'h0000_0002_0000_0000);
    settle(200);
    step(50);
    expect_parked(queue_id, "64-bit wait before the 32-bit write");
    send_release(1, STORE, 44'h401, 1'b0, 64'd2);
    settle(500);
    expect_woken(queue_id, "64-bit wait after the 32-bit write");

    // Both halves under one 64-bit release
    $display("CASE 32-bit waits under a 64-bit release");
    address = make_address(1, 33, 61, 1'b0);
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b0, 64'd5));
    queues.push_back(send_wait(1, {address[43:1], 1'b1}, EQUAL, 1'b0, 64'd6));
    queues.push_back(send_wait(2, address, GREATER, 1'b0, 64'd4));
    settle(200);
    send_release(0, STORE, address, 1'b1, {32'd6, 32'd5});
    settle(500);
    foreach (queues[i]) begin
      expect_woken(queues[i], "32-bit waits under a 64-bit release");
    end

    // Wait and release to one word in one cycle
    $display("CASE wait and release in one cycle");
    address = make_address(0, 44, 71, 1'b0);
    add_zero_mode = ADD_ZERO_OFF;
    start = cycle + 4;
    queue_id = send_wait(3, address, EQUAL, 1'b1, 64'd9, start);
    send_release(1, STORE, address, 1'b1, 64'd9, start);
    settle(300);
    add_zero_mode = ADD_ZERO_QUEUE;
    if (last_wait_cycle[3] != last_release_cycle[1]) begin
      fail("wait and release in one cycle: handshakes fell in different cycles");
    end
    expect_woken(queue_id, "wait and release in one cycle");

    // Two releases to one word in one cycle
    $display("CASE two releases in one cycle");
    address = make_address(6, 45, 81, 1'b0);
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b1, 64'd1));
    queues.push_back(send_wait(1, address, EQUAL, 1'b1, 64'd2));
    queues.push_back(send_wait(2, address, GREATER_OR_EQUAL, 1'b1, 64'd1));
    settle(200);
    start = cycle + 4;
    send_release(0, STORE, address, 1'b1, 64'd1, start);
    send_release(1, STORE, address, 1'b1, 64'd2, start);
    settle(300);
    foreach (queues[i]) begin
      expect_woken(queues[i], "two releases in one cycle");
    end
    if (model.wake_cycle_of(queues[1]) < model.wake_cycle_of(queues[2])) begin
      fail("two releases in one cycle: a wake of release1 came before one of release0");
    end

    run_release_order();

    // Two consecutive releases on one channel, reserved predicates
    $display("CASE consecutive releases and reserved predicates");
    address = make_address(2, 46, 91, 1'b0);
    queues.delete();
    queues.push_back(send_wait(0, address, LESS, 1'b0, 64'd3));
    queues.push_back(send_wait(1, address, NOT_EQUAL, 1'b0, 64'd0));
    queues.push_back(send_wait(2, address, LESS_OR_EQUAL, 1'b0, 64'd4));
    queues.push_back(send_wait(3, address, 3'd6, 1'b0, 64'd0));
    queues.push_back(send_wait(0, address, 3'd7, 1'b1, 64'd0));
    settle(200);
    send_release(0, STORE, address, 1'b0, 64'd8);
    send_release(0, STORE, address, 1'b0, 64'd2);
    settle(300);
    expect_woken(queues[0], "consecutive releases, less");
    expect_woken(queues[1], "consecutive releases, not equal");
    expect_woken(queues[2], "consecutive releases, less or equal");
    expect_parked(queues[3], "reserved predicate 6");
    expect_parked(queues[4], "reserved predicate 7");

    run_model_cases();
  endtask

  // ==========================================================================
  // Run release_order
  // ==========================================================================

  localparam logic [63:0] UNWRITTEN_VALUE = 64'hBADC_0FFE_E0DD_F00D;

  // Wait P (greater or equal 5000) heads a chain of 45 on word A of bank 4,
  // bucket 1, and 44 waiters behind it wait for a value that is never
  // written. Four writes to A queue up behind the chain's walks, with
  // releases to empty buckets of the bank between and after them. Wait Y is
  // then satisfied by the value at its handshake, and 40 cycles later a write
  // of 6000 satisfies P alone. The wake that the earlier write caused must
  // leave first. Y's add of zero comes after that write.
  task automatic earlier_release_case(input int trailing);
    logic [43:0] word;
    logic [43:0] empty_words [$];
    longint      planned [6];
    longint      taken;
    int          trailing_cycles [3];
    int          trailing_channels [3];
    int          releases;
    int          older;
    int          matched;
    int          saved_mode;
    longint      start;
    string       label;

    label = $sformatf("earlier release first, %0d releases to other buckets last before the wait", trailing);
    word  = make_address(4, 1, 8400 + trailing, 1'b0);
    for (int i = 0; i < 4; i++) begin
      empty_words.push_back(make_address(4, 2 + i, 8410 + 8 * trailing + i, 1'b0));
    end

    // Chain of 45, every wait with its add of zero
    saved_mode    = add_zero_mode;
    add_zero_mode = ADD_ZERO_QUEUE;
    older = send_wait(0, word, GREATER_OR_EQUAL, 1'b1, 64'd5000);
    settle(400);
    for (int i = 0; i < 44; i++) begin
      void'(send_wait(i % 4, word, EQUAL, 1'b1, UNWRITTEN_VALUE));
    end
    settle(4000);
    expect_occupancy(4, {label, ", chain of 45"});
    step(800);

    // Releases from cycle 0, the wait at cycle 11
    start = cycle + 8;
    send_release(0, STORE, word, 1'b1, 64'hB, start);
    send_release(1, STORE, word, 1'b1, 64'hA, start);
    send_release(0, STORE, word, 1'b1, 64'hC, start + 1);
    send_release(1, STORE, empty_words[0], 1'b1, 64'd1, start + 1);
    send_release(0, STORE, word, 1'b1, 64'hD, start + 2);

    // Only the first of these goes to release1, which must keep an input
    // entry free for the write of 6000 while the bank walks. The third waits
    // for a free entry of release0.
    trailing_cycles   = '{3, 4, 6};
    trailing_channels = '{1, 0, 0};
    for (int i = 0; i < trailing; i++) begin
      send_release(trailing_channels[i], STORE, empty_words[1 + i], 1'b1, 64'd1, start + trailing_cycles[i]);
    end
    add_zero_mode = ADD_ZERO_OFF;
    matched = send_wait(2, word, LESS_OR_EQUAL, 1'b1, 64'hD, start + 11);
    add_zero_mode = saved_mode;
    send_release(1, STORE, word, 1'b1, 64'd6000, start + 51);
    send_release(1, ADD, word, 1'b1, 64'd0, start + 97);
    settle(3000);
    await_woken(older, 2400);
    await_woken(matched, 2400);

    // Handshakes as planned
    planned  = '{start, start, start + 1, start + 2, start + 51, start + 97};
    releases = model.release_cycles[word_of(word)].size();
    foreach (planned[i]) begin
      taken = model.release_cycles[word_of(word)][releases - 6 + i];
      if (taken != planned[i]) begin
        fail($sformatf("%s: release %0d to word 0x%0h at cycle %0d, planned %0d", label, i, word_of(word),
                       taken - start, planned[i] - start));
      end
    end
    for (int i = 0; i <= trailing; i++) begin
      taken = model.release_cycles[word_of(empty_words[i])][$];
      if (taken != (i == 0 ? start + 1 : start + trailing_cycles[i - 1])) begin
        fail($sformatf("%s: release to an empty bucket at cycle %0d, planned %0d", label, taken - start,
                       i == 0 ? 1 : trailing_cycles[i - 1]));
      end
    end
    if (!model.records.exists(matched) || model.records[matched].handshake_cycle != start + 11) begin
      fail($sformatf("%s: wait of queue 0x%04h not taken at cycle %0d", label, matched, start + 11));
    end

    // Wake order
    expect_woken(older, {label, ", wait P"});
    expect_woken(matched, {label, ", wait Y"});
    if (model.was_woken(older) && model.was_woken(matched)) begin
      $display("NOTE %s: wake of Y at cycle %0d, of P at cycle %0d", label, model.wake_cycle_of(matched) - start,
               model.wake_cycle_of(older) - start);
      if (model.wake_cycle_of(matched) > model.wake_cycle_of(older)) begin
        fail($sformatf("%s: wake1 gave P (queue 0x%04h, woken by the write of 6000 at cycle 51) at cycle %0d before Y (queue 0x%04h, accepted at cycle 11 and satisfied by the write of 0xD at cycle 2) at cycle %0d",
                       label, older, model.wake_cycle_of(older) - start, matched, model.wake_cycle_of(matched) - start));
      end
    end

    drain_word(word, UNWRITTEN_VALUE);
  endtask

  task automatic run_release_order();
    for (int trailing = 0; trailing <= 3; trailing++) begin
      $display("CASE earlier release first, %0d releases to other buckets last before the wait", trailing);
      earlier_release_case(trailing);
    end
  endtask

  // ==========================================================================
  // Cases from the protocol models
  // ==========================================================================

  // Filler waits that nothing satisfies, to keep a bank's park bus busy
  task automatic park_fillers(input int bank, input int first_channel, input int count, input longint at,
                              output logic [43:0] words [$]);
    for (int i = 0; i < count; i++) begin
      words.push_back(make_address(bank, 50 + i, 7100 + i + 16 * first_channel, 1'b0));
      void'(send_wait(first_channel + i % (4 - first_channel), words[$], EQUAL, 1'b0, 64'd99, at + i));
    end
  endtask

  task automatic run_model_cases();
    logic [43:0] address;
    logic [43:0] other;
    logic [43:0] fillers [$];
    int          queues [$];
    int          queue_id;
    longint      start;

    // Release passing a wait in transit, 17 more releases behind it
    $display("CASE model 1: release passes a wait in transit");
    address = make_address(2, 21, 7001, 1'b0);
    send_release(0, STORE, address, 1'b0, 64'd3);
    settle(100);
    start = cycle + 12;
    fillers.delete();
    park_fillers(2, 1, 8, start - 8, fillers);
    queue_id = send_wait(0, address, GREATER_OR_EQUAL, 1'b0, 64'd5, start);
    send_release(0, STORE, address, 1'b0, 64'd5, start + 1);
    for (int i = 0; i < 17; i++) begin
      send_release(0, STORE, make_address(2, 22 + i, 7010 + i, 1'b0), 1'b1, 64'(i), start + 2 + i);
    end
    settle(500);
    expect_woken(queue_id, "model case 1");
    drain_words(fillers, 64'd99);

    // Semaphore reuse: the same queue waits again for an older value
    $display("CASE model 2: stale recent release after semaphore reuse");
    address = make_address(3, 23, 7002, 1'b0);
    send_release(0, STORE, address, 1'b0, 64'd0);
    settle(100);
    start = cycle + 4;
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b0, 64'd1, start));
    queues.push_back(send_wait(1, address, GREATER_OR_EQUAL, 1'b0, 64'd2, start));
    send_release(0, STORE, address, 1'b0, 64'd0, start + 2);
    send_release(0, STORE, address, 1'b0, 64'd1, start + 3);
    while ((wait_queue[0].size() > 0 || !model.was_woken(queues[0])) && cycle < start + 200) begin
      step(1);
    end
    expect_woken(queues[0], "model case 2, first wait");
    void'(send_wait(0, address, EQUAL, 1'b0, 64'd0, cycle + 1, queues[0]));
    settle(300);
    step(100);
    expect_parked(queues[0], "model case 2, wait for the older value");
    expect_parked(queues[1], "model case 2, greater or equal 2");
    send_release(1, STORE, address, 1'b0, 64'd2);
    settle(300);
    expect_parked(queues[0], "model case 2, wait for the older value");
    expect_woken(queues[1], "model case 2, greater or equal 2");
    send_release(1, STORE, address, 1'b0, 64'd0);
    settle(300);
    expect_woken(queues[0], "model case 2, wait for the older value");

    // Value overwritten before the park is checked, in a stalled bank
    $display("CASE model 3: value overwritten before the check");
    address = make_address(4, 24, 7003, 1'b0);
    other   = make_address(4, 24, 7004, 1'b0);
    // Fourteen waiters fill the wake queue and the output buffer, so the walk
    // of C stalls and the two writes to A wait in the bank's release queue.
    start = cycle + 20;
    queues.delete();
    add_zero_mode = ADD_ZERO_OFF;
    for (int i = 0; i < 14; i++) begin
      queues.push_back(send_wait(i % 4, other, EQUAL, 1'b0, 64'd9, start - 16 + i));
    end
    add_zero_mode = ADD_ZERO_QUEUE;
    while (cycle < start - 2) begin
      step(1);
    end
    wake_ready_mode = '{READY_LOW, READY_LOW};
    send_release(0, STORE, other, 1'b0, 64'd9, start - 1);
    queue_id = send_wait(0, address, EQUAL, 1'b0, 64'd1, start);
    send_release(0, STORE, address, 1'b0, 64'd0, start + 1);
    send_release(0, STORE, address, 1'b0, 64'd1, start + 2);
    queues.push_back(send_wait(1, address, EQUAL, 1'b0, 64'd0, start + 3));
    while (cycle < start + 30) begin
      step(1);
    end
    wake_ready_mode = '{READY_HIGH, READY_HIGH};
    settle(500);
    step(100);
    for (int i = 0; i < 14; i++) begin
      expect_woken(queues[i], "model case 3, waiters of the stalled walk");
    end
    expect_woken(queue_id, "model case 3, equal 1");
    if (model.satisfied_at_handshake(queues[14])) begin
      $display("NOTE model case 3: the release ports held both writes back, so the last wait saw 0");
    end else begin
      expect_parked(queues[14], "model case 3, equal 0 accepted while memory held 1");
    end
    drain_word(address, 64'd0);

    // Park checked only once the releases before its stamp are processed
    $display("CASE model 4: park checked in its first checkable cycle");
    address = make_address(5, 25, 7005, 1'b0);
    send_release(0, STORE, address, 1'b0, 64'd2);
    settle(100);
    start = cycle + 12;
    fillers.delete();
    park_fillers(5, 2, 8, start - 8, fillers);
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b0, 64'd1, start));
    queues.push_back(send_wait(1, address, EQUAL, 1'b0, 64'd0, start));
    send_release(0, STORE, address, 1'b0, 64'd0, start + 1);
    send_release(0, STORE, address, 1'b0, 64'd1, start + 2);
    for (int i = 0; i < 15; i++) begin
      send_release(0, STORE, make_address(5, 26 + i, 7020 + i, 1'b0), 1'b1, 64'(i), start + 3 + i);
    end
    settle(500);
    expect_woken(queues[0], "model case 4, equal 1");
    expect_woken(queues[1], "model case 4, equal 0");
    drain_words(fillers, 64'd99);

    // Overwritten value reaching the bank as the park arrives
    $display("CASE model 5: check in the cycle of an overwriting release");
    queues.delete();
    for (int offset = 0; offset <= 8; offset++) begin
      address = make_address(6, 27, 7030 + offset, 1'b0);
      start = cycle + 10;
      for (int i = 0; i < 4; i++) begin
        send_release(0, STORE, make_address(6, 28 + i, 7040 + i, 1'b0), 1'b1, 64'(i), start - 4 + i);
      end
      send_release(0, STORE, address, 1'b0, 64'd1, start);
      send_release(0, STORE, address, 1'b0, 64'd0, start + 1);
      queue_id = send_wait(0, address, EQUAL, 1'b0, 64'd1, start + offset);
      settle(300);
      if (offset == 0) begin
        expect_woken(queue_id, "model case 5, wait before both releases");
      end else if (offset >= 2) begin
        expect_parked(queue_id, $sformatf("model case 5, wait %0d cycles after the first release", offset));
        queues.push_back(queue_id);
      end
    end
    for (int offset = 1; offset <= 8; offset++) begin
      send_release(offset % 2, STORE, make_address(6, 27, 7030 + offset, 1'b0), 1'b0, 64'd1);
    end
    settle(500);

    // Two waiters and a release into an empty bucket, at offsets -4 to +8
    $display("CASE model 6: walk against an append to the same bucket");
    for (int offset = -4; offset <= 8; offset++) begin
      address = make_address(7, 30 + (offset + 4), 7050 + offset, 1'b0);
      start = cycle + 10;
      queues.delete();
      queues.push_back(send_wait(0, address, EQUAL, 1'b0, 64'd1, start));
      queues.push_back(send_wait(1, address, EQUAL, 1'b0, 64'd1, start + 1));
      send_release(1, STORE, address, 1'b0, 64'd1, start + offset);
      settle(300);
      expect_woken(queues[0], $sformatf("model case 6, offset %0d, first waiter", offset));
      expect_woken(queues[1], $sformatf("model case 6, offset %0d, second waiter", offset));
      if (model.wake_cycle_of(queues[0]) > model.wake_cycle_of(queues[1])) begin
        fail($sformatf("model case 6, offset %0d: the second waiter woke first", offset));
      end
    end

    // A recent-release match during the walk of its own bucket
    $display("CASE model 7: recent-release match during a walk");
    for (int offset = -2; offset <= 4; offset++) begin
      address = make_address(1, 45 + (offset + 2), 7070 + offset, 1'b0);
      start = cycle + 4;
      queues.delete();
      queues.push_back(send_wait(0, address, EQUAL, 1'b0, 64'd1, start));
      queues.push_back(send_wait(1, address, EQUAL, 1'b0, 64'd1, start + 1));
      queues.push_back(send_wait(2, address, EQUAL, 1'b0, 64'd1, start + 20));
      send_release(0, STORE, address, 1'b0, 64'd1, start + 22 + offset);
      settle(300);
      foreach (queues[i]) begin
        expect_woken(queues[i], $sformatf("model case 7, offset %0d", offset));
      end
      if (model.wake_cycle_of(queues[0]) > model.wake_cycle_of(queues[1]) ||
          model.wake_cycle_of(queues[1]) > model.wake_cycle_of(queues[2])) begin
        fail($sformatf("model case 7, offset %0d: waiters of one release out of handshake order", offset));
      end
    end
  endtask

  // ==========================================================================
  // Run race
  // ==========================================================================

  // A wait and a release to one bucket at offsets -4 to +8 (release minus
  // wait), with an older entry in the bucket or with an empty bucket. The
  // add of zero goes out on the other release channel.
  task automatic run_race();
    int     queue_id;
    int     resident;
    longint start;
    for (int pass = 0; pass < 3; pass++) begin
      add_zero_mode = pass == 1 ? ADD_ZERO_QUEUE : ADD_ZERO_OFF;
      if (pass < 2) begin
        int saved_mode;
        saved_mode = add_zero_mode;
        add_zero_mode = ADD_ZERO_OFF;
        resident = send_wait(0, make_address(6, 17, 1000 + pass, 1'b0), EQUAL, 1'b1, 64'hFFFF);
        add_zero_mode = saved_mode;
        settle(200);
      end
      for (int offset = -4; offset <= 8; offset++) begin
        logic [43:0] address;
        int          bucket;
        bucket  = pass < 2 ? 17 : 18 + (offset + 4);
        address = make_address(6, bucket, 2000 + 16 * pass + offset + 4, 1'b0);
        start   = cycle + 10;
        queue_id   = send_wait((offset + 4) % 4, address, EQUAL, 1'b1, 64'd5, start);
        send_release((offset + 5) % 2, STORE, address, 1'b1, 64'd5, start + offset);
        settle(400);
        if (last_release_cycle[(offset + 5) % 2] - last_wait_cycle[(offset + 4) % 4] != offset) begin
          fail($sformatf("race offset %0d: handshakes %0d cycles apart", offset,
                         last_release_cycle[(offset + 5) % 2] - last_wait_cycle[(offset + 4) % 4]));
        end
        if (offset >= 0 || pass == 1) begin
          expect_woken(queue_id, $sformatf("race pass %0d offset %0d", pass, offset));
        end else if (model.is_parked(queue_id)) begin
          // Woken or parked are both legal. A parked one gets its add of zero now.
          send_release(0, ADD, address, 1'b1, 64'd0);
          settle(400);
          expect_woken(queue_id, $sformatf("race pass %0d offset %0d, add of zero", pass, offset));
        end
      end
      if (pass < 2) begin
        expect_parked(resident, "race, older entry of the bucket");
        send_release(1, STORE, make_address(6, 17, 1000 + pass, 1'b0), 1'b1, 64'hFFFF);
        settle(400);
        expect_woken(resident, "race, older entry of the bucket");
      end
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // ==========================================================================
  // Run reset_core
  // ==========================================================================

  task automatic run_reset_core();
    logic [43:0] chains [8];
    logic [43:0] words [$];
    logic [43:0] address;
    logic [31:0] value;
    int          queues [$];
    int          saved_mode;

    // Idle, gated bank with 40 waiters, then the reset
    $display("CASE core reset with an idle gated bank");
    fill_bank(6, 40, 64'h9, words);
    step(200);
    rst_n = 1'b0;
    step(4);
    read_register(12'h008, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.core_ready set during a core reset");
    end
    expect_register(12'h000, 32'h5FE0_0100, "ID during a core reset");
    expect_register(12'h004, 32'h1, "CTRL during a core reset");
    expect_register(12'h038, 32'h0, "OCCUPANCY 6 during a core reset");
    expect_register(12'h010, 32'h0, "WAITS during a core reset");
    write_register(12'h004, 32'h0);
    expect_register(12'h004, 32'h0, "CTRL written during a core reset");
    write_register(12'h004, 32'h1);
    expect_register(12'h004, 32'h1, "CTRL written back during a core reset");
    write_register(12'h00C, 32'h1);
    expect_register(12'h014, 32'h0, "RELEASES after a clear during a core reset");
    step(8);

    // Transfers valid from the first cycle after the reset
    queues.delete();
    for (int channel = 0; channel < 4; channel++) begin
      queues.push_back(send_wait(channel, make_address(channel, 20, 3000 + channel, 1'b0), EQUAL, 1'b1, 64'd3, cycle + 2));
    end
    send_release(0, STORE, make_address(4, 21, 3010, 1'b0), 1'b1, 64'd1, cycle + 2);
    send_release(1, STORE, make_address(5, 22, 3011, 1'b0), 1'b1, 64'd2, cycle + 2);
    step(1);
    rst_n = 1'b1;
    expect_ready_after_reset("first core reset");
    settle(300);
    foreach (queues[i]) begin
      expect_parked(queues[i], "wait presented in the first cycle after a core reset");
    end
    expect_register(12'h008, 32'h1, "STATUS after a core reset");
    expect_register(12'h038, 32'h0, "OCCUPANCY 6 after a core reset");

    // The reset waiters must stay asleep
    drain_words(words, 64'h9);
    for (int channel = 0; channel < 4; channel++) begin
      send_release(channel % 2, STORE, make_address(channel, 20, 3000 + channel, 1'b0), 1'b1, 64'd3);
    end
    settle(500);
    foreach (queues[i]) begin
      expect_woken(queues[i], "wait presented in the first cycle after a core reset");
    end
    check_counters("after the first core reset");

    // Reset in traffic, with the ports held valid through it
    $display("CASE core reset in traffic");
    write_register(12'h004, 32'h0);
    build_pool(24);
    traffic_reserved_budget = 2;
    wake_ready_mode  = '{READY_RANDOM, READY_RANDOM};
    wake_ready_percent = '{70, 70};
    traffic_on = 1'b1;
    step(400);
    rst_n = 1'b0;
    step(3);
    expect_register(12'h004, 32'h0, "CTRL during a core reset in traffic");
    write_register(12'h00C, 32'h1);
    step(6);
    rst_n = 1'b1;
    step(300);

    // A short reset under wake backpressure
    $display("CASE short core reset");
    wake_ready_mode = '{READY_LOW, READY_LOW};
    step(100);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    wake_ready_mode = '{READY_RANDOM, READY_HIGH};
    step(300);
    traffic_on = 1'b0;
    wake_ready_mode = '{READY_HIGH, READY_HIGH};
    settle(3000);
    write_register(12'h004, 32'h1);
    step(40);
    check_counters("after the core resets in traffic");

    // Forty waiters to one word in every bank, of which the last ten match
    // the release. The reset comes while every bank walks the first thirty.
    $display("CASE core reset during walks in every bank");
    saved_mode = add_zero_mode;
    add_zero_mode = ADD_ZERO_OFF;
    for (int bank = 0; bank < 8; bank++) begin
      chains[bank] = make_address(bank, 35, 3200 + bank, 1'b0);
      for (int i = 0; i < 40; i++) begin
        void'(send_wait((i + bank) % 4, chains[bank], EQUAL, 1'b1, i < 30 ? 64'd7 : 64'd5));
      end
    end
    settle(3000);
    for (int bank = 0; bank < 8; bank++) begin
      send_release(bank % 2, STORE, chains[bank], 1'b1, 64'd5, cycle + 4 + bank / 2);
    end
    step(24);
    core_reset(4);
    expect_ready_after_reset("core reset during walks");
    step(200);

    queues.delete();
    for (int bank = 0; bank < 8; bank++) begin
      queues.push_back(send_wait(bank % 4, chains[bank], EQUAL, 1'b1, 64'd6));
    end
    settle(300);
    for (int bank = 0; bank < 8; bank++) begin
      send_release(bank % 2, STORE, chains[bank], 1'b1, 64'd6);
    end
    settle(300);
    foreach (queues[i]) begin
      expect_woken(queues[i], $sformatf("wait in bank %0d after a reset during its walk", i));
    end
    add_zero_mode = saved_mode;
    check_counters("after a core reset during walks");

    // Reset with every port idle and the first-cycle wake path busy
    $display("CASE core reset, then a release in the first cycle");
    saved_mode = add_zero_mode;
    address = make_address(0, 9, 3100, 1'b0);
    queues.delete();
    queues.push_back(send_wait(0, address, EQUAL, 1'b1, 64'd6));
    settle(200);
    send_release(0, STORE, address, 1'b1, 64'd6, cycle + 7);
    queues.push_back(send_wait(1, address, EQUAL, 1'b1, 64'd6, cycle + 7));
    core_reset(6);
    expect_ready_after_reset("third core reset");
    settle(300);
    add_zero_mode = saved_mode;
    if (model.was_woken(queues[0])) begin
      fail("a wait from before the core reset was woken");
    end
    step(40);

    run_reset_reads();
  endtask

  // ==========================================================================
  // Run reset_reads
  // ==========================================================================

  // rst_n is held low across this many clk edges, of which E0 is the first
  localparam int RESET_READ_EDGES = 6;

  realtime reset_edge_time;
  realtime read_handshake_time;
  logic    reset_sampled;

  initial begin
    reset_edge_time     = 0;
    read_handshake_time = 0;
    reset_sampled       = 1'b0;
  end

  // Edge E0 and the last read address handshake
  always @(posedge clk) begin
    if (reset_sampled && !rst_n) begin
      reset_edge_time = $realtime;
    end
    reset_sampled = rst_n;
  end

  always @(posedge reg_clk) begin
    if (reg_arvalid && reg_arready) begin
      read_handshake_time = $realtime;
    end
  end

  // A queue ID with bit 15 set, whose wake counts as a retry
  function automatic int marked_queue();
    int queue_id;
    do begin
      queue_id = 32768 + random_below(32768);
    end while (busy_queue.exists(queue_id) || model.records.exists(queue_id));
    return queue_id;
  endfunction

  // A waiter parked in bank 3, a woken wait with bit 15 of its queue ID set
  // and 21 releases. With full_bank, bank 2 is filled and a park in it stalls.
  task automatic reset_read_values(input bit full_bank, input int serial);
    logic [43:0] words [$];
    logic [43:0] marked_word;
    int          saved_mode;

    saved_mode    = add_zero_mode;
    add_zero_mode = ADD_ZERO_OFF;
    if (full_bank) begin
      fill_bank(2, 128, 64'h77, words);
      void'(send_wait(3, make_address(2, 6, 9300 + serial, 1'b0), EQUAL, 1'b1, 64'h5A));
    end
    marked_word = make_address(5, 13, 9100 + serial, 1'b0);
    void'(send_wait(0, make_address(3, 12, 9100 + serial, 1'b0), EQUAL, 1'b1, 64'h5A));
    void'(send_wait(1, marked_word, EQUAL, 1'b1, 64'd1, 0, marked_queue()));
    settle(200);

    for (int i = 0; i < 20; i++) begin
      send_release(i % 2, STORE, make_address(6, 14 + i % 8, 9200 + 32 * serial + i, 1'b0), 1'b1, 64'(i));
    end
    send_release(0, STORE, marked_word, 1'b1, 64'd1);
    settle(400);
    add_zero_mode = saved_mode;
  endtask

  // One read whose address handshake falls on edge E0 + offset. E0 lies
  // between two reg_clk edges for an odd offset and on one for an even offset.
  task automatic reset_read_case(input string name, input logic [11:0] address, input int offset, input int serial);
    logic [31:0] prior;
    logic [31:0] value;
    int          seen;
    string       label;

    label = $sformatf("%s read at edge E0 + %0d of a core reset", name, offset);
    reset_read_values(address == 12'h048, serial);
    read_register(address, prior);
    if (prior == 32'd0) begin
      fail($sformatf("%s: reads 0 before the reset", label));
    end

    while (reg_clk != offset[0]) begin
      step(1);
    end
    fork
      begin
        rst_n = 1'b0;
        step(RESET_READ_EDGES);
        rst_n = 1'b1;
      end
      begin
        step(offset);
        read_register(address, value);
      end
    join

    seen = $rtoi((read_handshake_time - reset_edge_time) / period_ns + 0.5);
    if (seen != offset) begin
      fail($sformatf("%s: address handshake at edge E0 + %0d", label, seen));
    end else if (value !== 32'd0) begin
      fail($sformatf("%s: reads 0x%08h, expected 0 (0x%08h before the reset)", label, value, prior));
    end
    expect_ready_after_reset(label);
    step(20);
  endtask

  // STATUS.core_ready may rise from the first edge after the reset, so it is
  // read only while rst_n is low
  task automatic run_reset_reads();
    string       names [7];
    logic [11:0] addresses [7];
    int          serial;

    names     = '{"STATUS", "WAITS", "RELEASES", "WAKES", "RETRIES", "OCCUPANCY 3", "STALLS 2"};
    addresses = '{12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h02C, 12'h048};
    $display("CASE register reads at every edge of a core reset, on both reg_clk phases");
    write_register(12'h004, 32'h1);
    stalls_expected_zero = 1'b0;
    serial = 0;
    for (int offset = 1; offset <= RESET_READ_EDGES; offset++) begin
      foreach (names[i]) begin
        if (addresses[i] == 12'h008 && offset == RESET_READ_EDGES) begin
          continue;
        end
        reset_read_case(names[i], addresses[i], offset, serial);
        serial++;
      end
    end
    $display("NOTE %0d register reads from edge E0 + 1 to E0 + %0d of a core reset", serial, RESET_READ_EDGES);
    stalls_expected_zero = 1'b1;
  endtask

  // ==========================================================================
  // Run reset_reg
  // ==========================================================================

  task automatic run_reset_reg();
    logic [43:0] address;
    int          queue_id;
    logic [31:0] waits_before;
    logic [31:0] waits_after;
    logic [31:0] value;
    bit          done;

    build_pool(24);
    traffic_on = 1'b1;
    step(100);

    // Half-done write, then a register reset in traffic
    $display("CASE register reset during a write");
    counters_known = 1'b0;
    write_register(12'h004, 32'h0);
    read_register(12'h010, waits_before);
    u_register_master.write_address_only(12'h004);
    @(negedge clk);
    step(6);
    reg_rst_n = 1'b0;
    step(12);

    // Request in the first register cycle after the reset
    @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    u_register_master.read_register(12'h004, 0, value, done);
    @(negedge clk);
    if (!done || value !== 32'h1) begin
      fail($sformatf("CTRL after a register reset reads 0x%08h", value));
    end
    count_enable = 1'b1;
    read_register(12'h010, waits_after);
    if (waits_after < waits_before) begin
      fail("WAITS went back across a register reset");
    end

    // Read in flight when the reset comes
    $display("CASE register reset during a read");
    fork
      begin
        logic [31:0] dropped;
        bit          read_done;
        u_register_master.read_register(12'h000, 40, dropped, read_done);
        if (read_done) begin
          fail("a read survived a register reset");
        end
      end
      begin
        step(12);
        reg_rst_n = 1'b0;
        step(8);
      end
    join
    @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    u_register_master.write_register(12'h004, 32'h0, 4'hF, 0, 0, done);
    @(negedge clk);
    if (!done) begin
      fail("write in the first cycle after a register reset did not complete");
    end
    count_enable = 1'b0;
    expect_register(12'h004, 32'h0, "CTRL written right after a register reset");
    step(200);
    traffic_on = 1'b0;
    settle(3000);
    write_register(12'h004, 32'h1);
    write_register(12'h00C, 32'h1);
    counters_known = 1'b1;
    check_counters("after the register resets in traffic");

    // Idle engine with its bank gates closed: the core must not notice
    $display("CASE register reset with idle gated banks");
    address = make_address(3, 9, 7000, 1'b0);
    queue_id = send_wait(2, address, EQUAL, 1'b1, 64'd5);
    settle(200);
    step(100);
    reg_rst_n = 1'b0;
    step(10);
    reg_rst_n = 1'b1;
    expect_parked(queue_id, "wait across a register reset");
    send_release(1, STORE, address, 1'b1, 64'd5);
    settle(300);
    expect_woken(queue_id, "wait across a register reset");
    check_counters("after a register reset with idle banks");
  endtask

  // ==========================================================================
  // Run full_bank
  // ==========================================================================

  function automatic int retries_of(int queue_id);
    return retry_total.exists(queue_id) ? retry_total[queue_id] : 0;
  endfunction

  task automatic await_woken(input int queue_id, input int limit);
    for (int waited = 0; waited < limit && !model.was_woken(queue_id); waited++) begin
      step(1);
    end
  endtask

  task automatic await_retry(input int queue_id, input int count, input int limit);
    for (int waited = 0; waited < limit && retries_of(queue_id) < count; waited++) begin
      step(1);
    end
  endtask

  // Until the queue's wait is in the engine again after its last retry
  task automatic await_resend(input int queue_id, input int limit);
    for (int waited = 0; waited < limit && !model.is_parked(queue_id); waited++) begin
      step(1);
    end
  endtask

  // The bank may still be appending parks or walking, so OCCUPANCY is read
  // until it reaches the value
  task automatic expect_entries(input int bank, input int entries, input string text);
    logic [31:0] value;
    if (model.parked_in_bank(bank) != entries) begin
      fail($sformatf("%s: the model holds %0d waits in bank %0d, the case expects %0d", text, model.parked_in_bank(bank),
                     bank, entries));
    end
    for (int waited = 0; waited <= 2000; waited += 100) begin
      read_register(12'h020 + 12'(4 * bank), value);
      if (value == 32'(entries)) begin
        return;
      end
      step(100);
    end
    fail($sformatf("%s: OCCUPANCY %0d reads %0d, expected %0d", text, bank, value, entries));
  endtask

  task automatic run_full_bank();
    logic [43:0] words [$];
    logic [43:0] first_word;
    logic [43:0] last_word;
    logic [43:0] patient_word;
    logic [43:0] semaphore;
    logic [43:0] other_word;
    logic [43:0] free_channel_word;
    logic [43:0] crowd_words [$];
    logic [31:0] stalls;
    int          last_entry;
    int          patient;
    int          first_park;
    int          crowd [$];
    int          other_queue;
    int          free_channel_queue;
    int          reuse;
    int          contrast;
    int          retried;
    longint      retry_cycle;
    longint      resend_cycle;
    longint      transient;
    longint      overwrite;
    longint      start;

    stalls_expected_zero = 1'b0;
    retries_checked      = 1'b1;
    plain_queues         = 1'b1;

    // Every wait has its add of zero, so each of them could retry, but
    // none may while the bank has a free entry
    $display("CASE 127 waits and one more fill bank 1 without a retry");
    fill_bank(1, 127, 64'h77, words, 1'b1);
    expect_entries(1, 127, "bank 1 with one free entry");
    last_word  = make_address(1, 4, 4010, 1'b0);
    last_entry = send_wait(0, last_word, EQUAL, 1'b1, 64'h60);
    settle(400);
    expect_parked(last_entry, "wait into the last free entry");
    expect_entries(1, 128, "full bank 1");
    if (retries_counted != 0) begin
      fail($sformatf("%0d retries while bank 1 filled", retries_counted));
    end

    // Without a release to its word a park in the full bank keeps its slot
    $display("CASE a park in the full bank waits for a release to its word");
    add_zero_mode = ADD_ZERO_OFF;
    patient_word  = make_address(1, 12, 4012, 1'b0);
    patient       = send_wait(3, patient_word, EQUAL, 1'b1, 64'h62);
    add_zero_mode = ADD_ZERO_QUEUE;
    await_handshake(patient, 200);
    step(500);
    expect_parked(patient, "park without a release to its word");
    send_release(1, ADD, patient_word, 1'b1, 64'd0);
    await_retry(patient, 1, 2000);
    if (retries_of(patient) == 0) begin
      fail("park in the full bank not retried after a release to its word");
    end
    send_release(1, STORE, patient_word, 1'b1, 64'h62);
    await_woken(patient, 4000);
    expect_woken(patient, "retried park after its value was written");

    // Four waits to the full bank on wait2, then waits to other banks. The
    // add of zero after each of the four gets it a retry, which frees its
    // slot, so wait2 keeps accepting.
    $display("CASE wait ports stay open at a full bank");
    first_word = make_address(1, 2, 4000, 1'b0);
    crowd_words.delete();
    crowd.delete();
    for (int i = 0; i < 4; i++) begin
      crowd_words.push_back(i == 0 ? first_word : make_address(1, 3 + 2 * i, 4000 + i, 1'b0));
      crowd.push_back(send_wait(2, crowd_words[i], EQUAL, 1'b1, 64'h55 + 64'(i)));
    end
    first_park         = crowd[0];
    other_word         = make_address(0, 4, 4002, 1'b0);
    free_channel_word  = make_address(4, 5, 4003, 1'b0);
    other_queue        = send_wait(2, other_word, EQUAL, 1'b1, 64'h57);
    free_channel_queue = send_wait(0, free_channel_word, EQUAL, 1'b1, 64'h58);
    await_handshake(other_queue, int'(WAIT_STOP_LIMIT));
    step(100);
    expect_parked(other_queue, "wait2 behind four waits to the full bank");
    expect_parked(free_channel_queue, "wait0 beside the full bank");
    foreach (crowd[i]) begin
      if (retries_of(crowd[i]) == 0) begin
        fail($sformatf("wait of queue 0x%04h to the full bank not retried", crowd[i]));
      end
    end
    read_register(12'h044, stalls);
    if (stalls == 0) begin
      fail("STALLS 1 did not count while parks waited for their retry");
    end
    expect_register(12'h024, 32'd128, "OCCUPANCY 1 while retries go on");

    // The write comes while each wait is in the engine or between its retry
    // and its resend. In the second case the add of zero after the resend
    // carries the value.
    $display("CASE retried waits woken after their values are written");
    foreach (crowd[i]) begin
      send_release(i % 2, STORE, crowd_words[i], 1'b1, 64'h55 + 64'(i));
    end
    foreach (crowd[i]) begin
      await_woken(crowd[i], 4000);
      expect_woken(crowd[i], "retried wait after its value was written");
    end
    settle(1000);

    // The stated cost of a retry: a value written and overwritten between
    // the retry and the resend is never seen by the resend
    $display("CASE semaphore reuse across a retry");
    semaphore = make_address(1, 8, 4006, 1'b0);
    send_release(1, STORE, semaphore, 1'b1, 64'd0);
    settle(100);
    reuse = send_wait(1, semaphore, EQUAL, 1'b1, 64'd1);
    await_retry(reuse, 1, 2000);
    if (retries_of(reuse) == 0) begin
      fail("semaphore reuse: the wait to the full bank was not retried");
    end else begin
      retry_cycle = model.records[reuse].retry_cycle;
      send_release(0, STORE, semaphore, 1'b1, 64'd1);
      send_release(0, STORE, semaphore, 1'b1, 64'd0);
      await_resend(reuse, 3000);
      resend_cycle   = model.records[reuse].handshake_cycle;
      transient      = model.release_cycles[word_of(semaphore)][$ - 1];
      overwrite      = model.release_cycles[word_of(semaphore)][$];
      if (!model.is_parked(reuse) || resend_cycle <= retry_cycle) begin
        fail("semaphore reuse: the retried wait was not sent again");
      end else if (transient <= retry_cycle || overwrite >= resend_cycle) begin
        fail($sformatf("semaphore reuse: writes at cycles %0d and %0d, not between the retry at %0d and the resend at %0d",
                       transient, overwrite, retry_cycle, resend_cycle));
      end else begin
        await_retry(reuse, 2, 2000);
        if (model.was_woken(reuse)) begin
          fail("semaphore reuse: the resend was woken by a value overwritten before it");
        end else begin
          $display("NOTE semaphore reuse: value 1 at cycle %0d, overwritten at cycle %0d, fell between the retry at cycle %0d and the resend at cycle %0d and was not seen, as a retry allows",
                   transient, overwrite, retry_cycle, resend_cycle);
        end
      end
    end

    // The same two writes right after the handshake of a wait that has no
    // add of zero. Its first release satisfies it, so it must be woken.
    $display("CASE transient value while a wait is in the full bank");
    add_zero_mode = ADD_ZERO_OFF;
    start    = cycle + 4;
    contrast = send_wait(3, semaphore, EQUAL, 1'b1, 64'd1, start);
    send_release(0, STORE, semaphore, 1'b1, 64'd1, start + 1);
    send_release(0, STORE, semaphore, 1'b1, 64'd0, start + 2);
    add_zero_mode = ADD_ZERO_QUEUE;
    await_woken(contrast, 2000);
    expect_woken(contrast, "transient value while the wait was in the full bank");
    send_release(0, STORE, semaphore, 1'b1, 64'd1);
    await_woken(reuse, 4000);
    expect_woken(reuse, "semaphore reuse, after the lasting write");
    settle(1000);

    // Ten waits for eight free entries: exactly two may retry
    $display("CASE ten waits for eight free entries");
    send_release(0, STORE, words[0], 1'b1, 64'h77);
    settle(400);
    expect_entries(1, 120, "bank 1 after eight wakes");
    crowd_words.delete();
    crowd.delete();
    start = cycle + 4;
    for (int i = 0; i < 10; i++) begin
      crowd_words.push_back(make_address(1, 20 + i, 4020 + i, 1'b0));
      crowd.push_back(send_wait(i % 4, crowd_words[i], EQUAL, 1'b1, 64'h61, start));
    end
    retried = 0;
    for (int waited = 0; waited < 2000 && retried < 2; waited++) begin
      step(1);
      retried = 0;
      foreach (crowd[i]) begin
        retried += retries_of(crowd[i]) > 0;
      end
    end
    step(100);
    retried = 0;
    foreach (crowd[i]) begin
      retried += retries_of(crowd[i]) > 0;
    end
    if (retried != 2) begin
      fail($sformatf("ten waits for eight free entries: %0d retried, expected 2", retried));
    end
    expect_entries(1, 128, "bank 1 after ten waits for eight entries");

    // A wake frees entries, and the resends of the two take them
    send_release(1, STORE, words[1], 1'b1, 64'h77);
    foreach (crowd[i]) begin
      await_resend(crowd[i], 3000);
      expect_parked(crowd[i], "resend after a wake freed entries");
    end
    settle(1000);
    expect_occupancy(1, "after the resends took freed entries");

    // Drain
    send_release(0, STORE, last_word, 1'b1, 64'h60);
    send_release(1, STORE, other_word, 1'b1, 64'h57);
    send_release(0, STORE, free_channel_word, 1'b1, 64'h58);
    foreach (crowd_words[i]) begin
      send_release(i % 2, STORE, crowd_words[i], 1'b1, 64'h61);
    end
    words.delete(0);
    words.delete(0);
    drain_words(words, 64'h77);
    expect_register(12'h024, 32'd0, "OCCUPANCY 1 after the drain");
    expect_ports_open("full_bank");
    check_counters("full_bank");

    // Clear resets every stall count
    write_register(12'h00C, 32'h1);
    stalls_expected_zero = 1'b1;
    add_zero_mode = ADD_ZERO_QUEUE;
    plain_queues  = 1'b0;

    // Hang case of a bank filled by queue streams
    run_full_bank_hang();
  endtask

  // ==========================================================================
  // Run full_bank_hang
  // ==========================================================================

  // Every queue runs its own command stream on one wait channel, as its
  // parser would. A wait holds the stream until its wake, and a release of
  // the stream goes out on release channel (wait channel mod 2).
  localparam int STREAM_IDLE      = 0;
  localparam int STREAM_WAITING   = 1;
  localparam int STREAM_PARKED    = 2;
  localparam int STREAM_RELEASING = 3;
  localparam int STREAM_DONE      = 4;

  // The streams have hung when none of them has issued a command or seen a
  // wake, a retry or a release taken for this long. The limit is twice the
  // longest resend delay, which is itself above the wake bound.
  localparam longint HANG_CYCLES = 8192;

  // Queues of the case
  localparam int HANG_FILLERS  = 137;
  localparam int HANG_RELEASER = 'h100;
  localparam int HANG_PRODUCER = 'h101;

  typedef struct {
    bit          is_wait;
    logic [43:0] address;
    logic [2:0]  predicate;
    logic [63:0] value;
  } stream_command_t;

  stream_command_t stream_commands [int][$];
  int              stream_channel [int];
  int              stream_step [int];
  int              stream_state [int];
  longint          stream_at [int];
  longint          stream_issued [int];
  longint          stream_presented [int];
  longint          stream_first_presented [int];
  longint          stream_ticket [int];
  longint          stream_released [int];
  longint          stream_progress;
  longint          port_ready_cycle [4];

  // ==========================================================================
  // Wait retry encoding
  // ==========================================================================

  // A retry sets bit 15 of wakeN_data over queue ID bits 14:0. Parsers keep
  // bit 15 of their queue IDs clear, but most runs draw IDs from all 16 bits,
  // and the engine ORs that bit into the retry bit of their wakes. Such a
  // transfer is read as the wake of the queue that sent bit 15 when that
  // wake is legal, and otherwise as a retry.
  function automatic bit decode_answer(logic [15:0] data, output int queue_id);
    int plain;
    int marked;
    plain    = int'(data[14:0]);
    marked   = int'(data);
    queue_id = marked;
    if (!data[15]) begin
      return 1'b0;
    end
    if (model.is_parked(marked) && model.may_wake(marked)) begin
      return 1'b0;
    end
    if (model.is_parked(plain)) begin
      queue_id = plain;
      return 1'b1;
    end
    if (model.is_parked(marked)) begin
      return model.may_retry(marked);
    end
    queue_id = plain;
    return 1'b1;
  endfunction

  function automatic bit wake_is_retry(logic [15:0] data);
    int queue_id;
    return decode_answer(data, queue_id);
  endfunction

  function automatic int wake_queue_of(logic [15:0] data);
    int queue_id;
    void'(decode_answer(data, queue_id));
    return queue_id;
  endfunction

  // ==========================================================================
  // Resend after a retry
  // ==========================================================================

  // A parser waits at least one full walk of a bank before it sends a
  // retried wait again, and doubles the delay for each further retry of the
  // same wait in a row up to 4,096 cycles, so that a full bank is not
  // flooded with adds of zero. Resends join their channel's queue behind the
  // waits already there.
  localparam longint RESEND_DELAY_CYCLES = 256;
  localparam int     RESEND_DOUBLINGS    = 4;

  int retries_shown;

  initial begin
    retries_shown = 0;
  end

  function automatic longint resend_delay(int queue_id);
    int repeats;
    repeats = retry_count[queue_id] - 1;
    repeats = repeats > RESEND_DOUBLINGS ? RESEND_DOUBLINGS : repeats;
    return RESEND_DELAY_CYCLES << repeats;
  endfunction

  // The wait leaves the engine without a wake, and its parser or its stream
  // sends it again later
  function automatic void retry_wait(int channel, int queue_id);
    resend_t resend;
    int      position;
    longint  reference;

    // Retry bound, checked while the wake port stayed ready
    reference = model.retry_reference(queue_id, cycle);
    if (reference >= 0 && reference > wake_ready_low_cycle[channel] && cycle - reference > model.wake_timeout) begin
      fail($sformatf("retry of queue 0x%04h at cycle %0d, %0d cycles after its release or the last park of bank %0d",
                     queue_id, cycle, cycle - reference, model.records[queue_id].bank));
    end
    if (!model.retry_handshake(cycle, channel, queue_id)) begin
      return;
    end
    retry_count[queue_id] = retry_count.exists(queue_id) ? retry_count[queue_id] + 1 : 1;
    retry_total[queue_id] = retries_of(queue_id) + 1;
    if (retries_shown < 40) begin
      $display("NOTE cycle %0d: retry of queue 0x%04h on wake%0d, resent in %0d cycles", cycle, queue_id, channel,
               resend_delay(queue_id));
    end
    retries_shown++;

    if (stream_state.exists(queue_id)) begin
      stream_state[queue_id] = STREAM_IDLE;
      stream_at[queue_id]    = cycle + resend_delay(queue_id);
      stream_progress        = cycle;
      return;
    end
    resend.command = model.records[queue_id].command;
    resend.channel = model.records[queue_id].channel;
    resend.at      = cycle + resend_delay(queue_id);
    position = resends.size();
    while (position > 0 && resends[position - 1].at > resend.at) begin
      position--;
    end
    resends.insert(position, resend);
  endfunction

  // ==========================================================================
  // Queue streams
  // ==========================================================================

  // at is the first cycle of the stream, or -1 to hold it
  function automatic void add_stream(int queue_id, int channel, longint at);
    stream_commands[queue_id].delete();
    stream_channel[queue_id]         = channel;
    stream_step[queue_id]            = 0;
    stream_state[queue_id]           = STREAM_IDLE;
    stream_at[queue_id]              = at;
    stream_presented[queue_id]       = -1;
    stream_first_presented[queue_id] = -1;
  endfunction

  function automatic void add_stream_wait(int queue_id, logic [43:0] address, logic [2:0] predicate,
                                          logic [63:0] value);
    stream_command_t command;
    command.is_wait   = 1'b1;
    command.address   = address;
    command.predicate = predicate;
    command.value     = value;
    stream_commands[queue_id].push_back(command);
  endfunction

  function automatic void add_stream_release(int queue_id, logic [43:0] address, logic [63:0] value);
    stream_command_t command;
    command.is_wait   = 1'b0;
    command.address   = address;
    command.predicate = EQUAL;
    command.value     = value;
    stream_commands[queue_id].push_back(command);
  endfunction

  function automatic void finish_step(int queue_id);
    stream_step[queue_id]++;
    stream_state[queue_id] = stream_step[queue_id] < stream_commands[queue_id].size() ? STREAM_IDLE : STREAM_DONE;
    stream_at[queue_id]    = cycle;
    stream_progress        = cycle;
  endfunction

  function automatic void issue_step(int queue_id);
    stream_command_t command;
    int              channel;
    command = stream_commands[queue_id][stream_step[queue_id]];
    channel = stream_channel[queue_id];
    stream_issued[queue_id] = cycle;
    stream_progress         = cycle;
    if (command.is_wait) begin
      void'(send_wait(channel, command.address, command.predicate, 1'b1, command.value, 0, queue_id));
      stream_presented[queue_id] = -1;
      stream_state[queue_id]     = STREAM_WAITING;
    end else begin
      stream_ticket[queue_id] = releases_taken[channel % 2] + release_queue[channel % 2].size() + 1;
      send_release(channel % 2, STORE, command.address, 1'b1, command.value);
      stream_state[queue_id] = STREAM_RELEASING;
    end
  endfunction

  // Called once a cycle, after the port engine
  function automatic void advance_streams();
    for (int channel = 0; channel < 4; channel++) begin
      if (wait_ready[channel]) begin
        port_ready_cycle[channel] = cycle;
      end
      if (wait_valid[channel] && wait_queue[channel].size() > 0) begin
        int head;
        head = int'(wait_queue[channel][0].command.queue_id);
        if (stream_presented.exists(head) && stream_presented[head] < 0) begin
          stream_presented[head] = cycle;
          if (stream_first_presented[head] < 0) begin
            stream_first_presented[head] = cycle;
          end
        end
      end
    end

    foreach (stream_state[queue_id]) begin
      case (stream_state[queue_id])
        STREAM_IDLE: begin
          if (stream_at[queue_id] >= 0 && stream_at[queue_id] <= cycle) begin
            issue_step(queue_id);
          end
        end
        STREAM_WAITING: begin
          if (model.records.exists(queue_id) && model.records[queue_id].handshake_cycle > stream_issued[queue_id]) begin
            stream_state[queue_id] = STREAM_PARKED;
            stream_progress        = cycle;
          end
        end
        STREAM_PARKED: begin
          if (model.was_woken(queue_id)) begin
            finish_step(queue_id);
          end
        end
        STREAM_RELEASING: begin
          if (releases_taken[stream_channel[queue_id] % 2] >= stream_ticket[queue_id]) begin
            stream_released[queue_id] = cycle;
            finish_step(queue_id);
          end
        end
        default: ;
      endcase
    end
  endfunction

  function automatic int streams_unfinished();
    int count;
    count = 0;
    foreach (stream_state[queue_id]) begin
      if (stream_state[queue_id] != STREAM_DONE) begin
        count++;
      end
    end
    return count;
  endfunction

  // Steps the streams until all are done or none has moved for HANG_CYCLES
  task automatic run_streams();
    stream_progress = cycle;
    while (streams_unfinished() > 0 && cycle - stream_progress < HANG_CYCLES) begin
      step(1);
      advance_streams();
    end
  endtask

  // The stuck streams, the ports that hold them, and who would write the
  // words that the parked ones wait for
  task automatic report_hang(input int bank);
    logic [31:0] occupancy;
    logic [31:0] stalls;
    longint      parked_words [$];
    string       ready_text;

    fail($sformatf("full_bank_hang: no queue stream advanced for %0d cycles, %0d of %0d streams unfinished",
                   HANG_CYCLES, streams_unfinished(), stream_state.size()));

    // Waits held at a closed port
    foreach (stream_state[queue_id]) begin
      if (stream_state[queue_id] == STREAM_WAITING) begin
        stream_command_t command;
        int              channel;
        command = stream_commands[queue_id][stream_step[queue_id]];
        channel = stream_channel[queue_id];
        if (stream_presented[queue_id] >= 0) begin
          fail($sformatf("queue 0x%04h stuck at wait%0d: its wait on word 0x%0h (bank %0d) is presented since cycle %0d, wait%0d_ready last high at cycle %0d",
                         queue_id, channel, word_of(command.address), bank_of(command.address),
                         stream_presented[queue_id], channel, port_ready_cycle[channel]));
        end else begin
          fail($sformatf("queue 0x%04h stuck on wait%0d behind another wait, its wait on word 0x%0h (bank %0d)",
                         queue_id, channel, word_of(command.address), bank_of(command.address)));
        end
      end
    end

    // Writes held at a release port, and streams never started
    foreach (stream_state[queue_id]) begin
      int channel;
      channel = stream_channel[queue_id];
      if (stream_state[queue_id] == STREAM_RELEASING) begin
        fail($sformatf("queue 0x%04h stuck at release%0d: its write of word 0x%0h is queued since cycle %0d",
                       queue_id, channel % 2, word_of(stream_commands[queue_id][stream_step[queue_id]].address),
                       stream_issued[queue_id]));
      end else if (stream_state[queue_id] == STREAM_IDLE && stream_at[queue_id] < 0) begin
        fail($sformatf("queue 0x%04h never started, since the bank did not fill", queue_id));
      end
    end

    // Parked waits, one line for each word
    foreach (stream_state[queue_id]) begin
      if (stream_state[queue_id] == STREAM_PARKED) begin
        longint word;
        bit     known;
        word  = word_of(stream_commands[queue_id][stream_step[queue_id]].address);
        known = 1'b0;
        foreach (parked_words[i]) begin
          known |= parked_words[i] == word;
        end
        if (!known) begin
          parked_words.push_back(word);
        end
      end
    end
    foreach (parked_words[i]) begin
      int    count;
      int    first;
      int    last;
      string writers;
      count   = 0;
      first   = -1;
      last    = -1;
      writers = "";
      foreach (stream_state[queue_id]) begin
        if (stream_state[queue_id] == STREAM_PARKED &&
            word_of(stream_commands[queue_id][stream_step[queue_id]].address) == parked_words[i]) begin
          count++;
          first = first < 0 ? queue_id : first;
          last  = queue_id;
        end
        if (stream_state[queue_id] != STREAM_DONE) begin
          for (int later = stream_step[queue_id]; later < stream_commands[queue_id].size(); later++) begin
            if (!stream_commands[queue_id][later].is_wait &&
                word_of(stream_commands[queue_id][later].address) == parked_words[i]) begin
              writers = {writers, $sformatf(" 0x%04h", queue_id)};
              break;
            end
          end
        end
      end
      fail($sformatf("%0d queues (0x%04h to 0x%04h) parked on word 0x%0h, written next by %s", count, first, last,
                     parked_words[i], writers == "" ? "no unfinished stream" : {"queue", writers}));
    end

    // Ports and the full bank
    ready_text = "";
    for (int channel = 0; channel < 4; channel++) begin
      ready_text = {ready_text, $sformatf(" wait%0d_ready=%0d (last high at cycle %0d)", channel, wait_ready[channel],
                                          port_ready_cycle[channel])};
    end
    read_register(12'h020 + 12'(4 * bank), occupancy);
    read_register(12'h040 + 12'(4 * bank), stalls);
    fail($sformatf("ports:%s; OCCUPANCY %0d reads %0d, STALLS %0d reads %0d", ready_text, bank, occupancy, bank,
                   stalls));
  endtask

  // 137 queues wait for word A in bank 1, which has 128 entries. Queue
  // 0x0100 then waits for word B in bank 4 and writes A once woken, and
  // queue 0x0101 writes B. If the parks beyond the bank's entries kept their
  // slots, every wait port would close, the wait of queue 0x0100 could not
  // be taken and A would never be written. With retries those waits go back
  // to their streams and come again after the resend delay.
  task automatic run_full_bank_hang();
    logic [43:0] word_a;
    logic [43:0] word_b;
    longint      last_presented;
    bit          started;

    stalls_expected_zero = 1'b0;
    retries_checked      = 1'b1;
    port_ready_cycle     = '{-1, -1, -1, -1};
    word_a = make_address(1, 9, 5000, 1'b0);
    word_b = make_address(4, 10, 5001, 1'b0);

    // Streams
    for (int queue_id = 0; queue_id < HANG_FILLERS; queue_id++) begin
      add_stream(queue_id, queue_id % 4, 0);
      add_stream_wait(queue_id, word_a, EQUAL, 64'd1);
    end
    add_stream(HANG_RELEASER, 1, -1);
    add_stream_wait(HANG_RELEASER, word_b, EQUAL, 64'd1);
    add_stream_release(HANG_RELEASER, word_a, 64'd1);
    add_stream(HANG_PRODUCER, 2, -1);
    add_stream_release(HANG_PRODUCER, word_b, 64'd1);

    // Fill bank 1, then start both writers 64 cycles after the last filler
    // wait reached its port
    $display("CASE %0d queues wait on word 0x%0h in bank 1", HANG_FILLERS, word_of(word_a));
    stream_progress = cycle;
    started         = 1'b0;
    while (streams_unfinished() > 0 && cycle - stream_progress < HANG_CYCLES && !started) begin
      step(1);
      advance_streams();
      last_presented = 0;
      for (int queue_id = 0; queue_id < HANG_FILLERS; queue_id++) begin
        if (stream_first_presented[queue_id] < 0) begin
          last_presented = -1;
          break;
        end
        last_presented = stream_first_presented[queue_id] > last_presented ? stream_first_presented[queue_id] : last_presented;
      end
      if (last_presented >= 0 && cycle >= last_presented + 64) begin
        started = 1'b1;
        stream_at[HANG_RELEASER] = cycle;
        stream_at[HANG_PRODUCER] = cycle;
        $display("CASE queue 0x%04h waits on word 0x%0h in bank 4, then writes word 0x%0h; wait ports ready %b, %0d waiters in bank 1",
                 HANG_RELEASER, word_of(word_b), word_of(word_a), wait_ready, model.parked_in_bank(1));
      end
    end
    run_streams();

    // A hang is reported, then the bench writes A itself, as test=full_bank
    // does, so that the end-of-run checks see a drained engine
    if (streams_unfinished() > 0) begin
      report_hang(1);
      send_release(0, STORE, word_a, 1'b1, 64'd1);
      run_streams();
      if (streams_unfinished() > 0) begin
        fail($sformatf("full_bank_hang: %0d streams still unfinished after the bench wrote word 0x%0h",
                       streams_unfinished(), word_of(word_a)));
      end
    end else begin
      $display("NOTE every queue stream completed at cycle %0d after %0d retries", cycle, model.retries_seen);
    end

    // Each release to A walks the whole chain, so the ones shortly before
    // the write that satisfies the chain delay its wakes
    if (stream_released.exists(HANG_RELEASER)) begin
      int earlier;
      earlier = 0;
      foreach (model.release_cycles[word_of(word_a)][i]) begin
        earlier += model.release_cycles[word_of(word_a)][i] >= stream_released[HANG_RELEASER] - 2048 &&
                  model.release_cycles[word_of(word_a)][i] < stream_released[HANG_RELEASER];
      end
      $display("NOTE word 0x%0h written at cycle %0d, after %0d other releases to it in the 2,048 cycles before",
               word_of(word_a), stream_released[HANG_RELEASER], earlier);
    end
    if (model.retries_seen == 0) begin
      fail("full_bank_hang: no wait was retried, although 137 waits went to a bank of 128 entries");
    end

    // The adds of zero walk a chain of up to 128 waiters each, which holds
    // the parks behind them, so the ports stop for long while the bank fills
    // whatever the retry rule. The stops are only reported here.
    $display("NOTE full_bank_hang: longest wait port stops %0d, %0d, %0d and %0d cycles", wait_stop_longest[0],
             wait_stop_longest[1], wait_stop_longest[2], wait_stop_longest[3]);

    settle(4000);

    // Clear resets every stall count
    write_register(12'h00C, 32'h1);
    stalls_expected_zero = 1'b1;
  endtask

  // ==========================================================================
  // Run backpressure
  // ==========================================================================

  // Eight waiters in every bank, woken while both wake channels are held
  // not ready, so that each bank has all its wakes queued when ready
  // returns. From the third wake on, which the arbiter chose with every
  // bank requesting, a bank may not take a second turn on its channel
  // while another bank of that channel still has a wake to give.
  task automatic round_robin_case();
    logic [43:0] words [8];
    int          queues [8][$];
    longint      wake_cycles [2][$];
    int          wake_banks [2][$];

    add_zero_mode = ADD_ZERO_OFF;
    for (int bank = 0; bank < 8; bank++) begin
      words[bank] = make_address(bank, 13, sweep_tag(), 1'b0);
      for (int i = 0; i < 8; i++) begin
        queues[bank].push_back(send_wait(i % 4, words[bank], EQUAL, 1'b1, 64'd2));
      end
    end
    settle(1000);

    wake_ready_mode = '{READY_LOW, READY_LOW};
    for (int bank = 0; bank < 8; bank++) begin
      send_release(bank % 2, STORE, words[bank], 1'b1, 64'd2);
    end
    step(200);
    wake_ready_mode = '{READY_RANDOM, READY_RANDOM};
    wake_ready_percent = '{40, 70};
    settle(2000);
    wake_ready_mode = '{READY_HIGH, READY_HIGH};

    // Delivery order on each channel
    for (int bank = 0; bank < 8; bank++) begin
      foreach (queues[bank][i]) begin
        int     channel;
        int     position;
        longint at;
        expect_woken(queues[bank][i], $sformatf("four banks on a wake channel, bank %0d", bank));
        channel  = bank / 4;
        at       = model.wake_cycle_of(queues[bank][i]);
        position = 0;
        while (position < wake_cycles[channel].size() && wake_cycles[channel][position] < at) begin
          position++;
        end
        wake_cycles[channel].insert(position, at);
        wake_banks[channel].insert(position, bank);
      end
    end

    for (int channel = 0; channel < 2; channel++) begin
      for (int first = 2; first < wake_banks[channel].size(); first++) begin
        int served [8];
        int next;
        served = '{default: 0};
        next = first + 1;
        while (next < wake_banks[channel].size() && wake_banks[channel][next] != wake_banks[channel][first]) begin
          served[wake_banks[channel][next]]++;
          next++;
        end
        if (next == wake_banks[channel].size()) begin
          continue;
        end
        for (int later = next + 1; later < wake_banks[channel].size(); later++) begin
          int bank;
          bank = wake_banks[channel][later];
          if (bank != wake_banks[channel][first] && served[bank] == 0) begin
            fail($sformatf("wake%0d served bank %0d twice, at cycles %0d and %0d, while bank %0d waited", channel,
                           wake_banks[channel][first], wake_cycles[channel][first], wake_cycles[channel][next], bank));
            served[bank] = 1;
          end
        end
      end
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  task automatic run_backpressure();
    logic [43:0] address;
    int          queues [$];
    longint      stalls_before;

    model.wake_timeout = 6000;
    build_pool(32);

    // Both wake channels held low in traffic
    $display("CASE wake ready held low");
    wake_ready_mode = '{READY_LOW, READY_LOW};
    traffic_wait_percent = 30;
    traffic_release_percent = 40;
    traffic_on = 1'b1;
    stalls_before = release_stalls[0] + release_stalls[1];
    step(500);
    $display("NOTE release ports held a release back in %0d port cycles of 1000 under wake backpressure",
             release_stalls[0] + release_stalls[1] - stalls_before);

    // Random ready, then one long burst on one word
    $display("CASE wake ready toggling");
    wake_ready_mode = '{READY_RANDOM, READY_RANDOM};
    wake_ready_percent = '{30, 60};
    step(1200);
    traffic_on = 1'b0;
    settle(6000);

    $display("CASE four banks on each wake channel");
    round_robin_case();

    $display("CASE 64 wakes from one release");
    address = make_address(0, 12, 5000, 1'b0);
    add_zero_mode = ADD_ZERO_OFF;
    queues.delete();
    for (int i = 0; i < 64; i++) begin
      queues.push_back(send_wait(i % 4, address, GREATER_OR_EQUAL, 1'b0, 64'd1));
    end
    settle(2000);
    wake_ready_percent = '{25, 100};
    send_release(0, STORE, address, 1'b0, 64'd1);
    settle(6000);
    foreach (queues[i]) begin
      expect_woken(queues[i], "burst under backpressure");
    end
    wake_ready_mode = '{READY_HIGH, READY_HIGH};
    add_zero_mode = ADD_ZERO_QUEUE;
    settle(1000);
  endtask

  // ==========================================================================
  // Run latency
  // ==========================================================================

  int worst_head_wake;

  // Cycle limit of the watchdog, which test=two_parks raises
  longint watchdog_cycles = WATCHDOG_CYCLES;

  // One head-of-chain measurement in the target bank. The three other banks
  // of its wake channel get four wakes each from releases around the target
  // release, and park_offset places a park to the target bank near it. An
  // offset of 99 leaves that part out.
  task automatic latency_trial(input int target, input int busy_offset, input int park_offset, input int park_bucket,
                               input int trial, output int latency);
    logic [43:0] head_word;
    logic [43:0] busy_words [$];
    logic [43:0] park_word;
    int          head;
    int          park;
    int          first_bank;
    longint      start;
    longint      release_cycle;

    first_bank = (target / 4) * 4;
    head_word  = make_address(target, 60, 6000 + trial, 1'b0);
    head = send_wait(0, head_word, EQUAL, 1'b1, 64'd1);
    busy_words.delete();
    for (int bank = first_bank; bank < first_bank + 4; bank++) begin
      if (bank != target) begin
        busy_words.push_back(make_address(bank, 61, 6000 + trial, 1'b0));
        if (busy_offset != 99) begin
          for (int i = 0; i < 4; i++) begin
            void'(send_wait(1 + i % 3, busy_words[$], EQUAL, 1'b1, 64'd1));
          end
        end
      end
    end
    settle(400);

    start = cycle + 20;
    release_cycle = start;
    send_release(0, STORE, head_word, 1'b1, 64'd1, start);
    if (busy_offset != 99) begin
      send_release(1, STORE, busy_words[0], 1'b1, 64'd1, start + busy_offset);
      send_release(1, STORE, busy_words[1], 1'b1, 64'd1, start + busy_offset + 1);
      send_release(1, STORE, busy_words[2], 1'b1, 64'd1, start + busy_offset + 2);
    end
    park_word = make_address(target, park_bucket, (park_bucket == 60 ? 45000 : 7000) + trial, 1'b0);
    if (park_offset != 99) begin
      park = send_wait(3, park_word, EQUAL, 1'b1, 64'hFFFF, start + park_offset);
    end
    settle(600);
    if (last_release_cycle[0] != release_cycle) begin
      fail($sformatf("latency trial %0d: target release at cycle %0d, planned %0d", trial, last_release_cycle[0], release_cycle));
    end
    if (park_offset != 99 && model.records[park].handshake_cycle != start + park_offset) begin
      fail($sformatf("latency trial %0d: park at cycle %0d, planned %0d", trial, model.records[park].handshake_cycle,
                     start + park_offset));
    end
    // A park in the head's bucket is woken, so that the bucket is empty again
    if (park_offset != 99 && park_bucket == 60) begin
      send_release(1, STORE, park_word, 1'b1, 64'hFFFF);
      settle(200);
    end
    latency = int'(model.wake_cycle_of(head) - release_cycle);
    if (!model.was_woken(head)) begin
      fail($sformatf("latency trial %0d: head waiter not woken", trial));
      latency = 0;
    end
  endtask

  task automatic run_latency();
    int latency;
    int trial;
    int seen [int];
    string histogram;
    add_zero_mode = ADD_ZERO_OFF;
    worst_head_wake = 0;
    trial = 0;

    // Idle engine
    for (int target = 0; target < 8; target += 5) begin
      latency_trial(target, 99, 99, 62, trial, latency);
      trial++;
      $display("LATENCY bank %0d idle: %0d cycles", target, latency);
      if (latency != 6) begin
        fail($sformatf("idle head-of-chain latency %0d cycles in bank %0d, specified 6", latency, target));
      end
      worst_head_wake = latency > worst_head_wake ? latency : worst_head_wake;
    end

    // Park phases, busy wake channel, and both together
    for (int target = 0; target < 8; target += 5) begin
      for (int busy_offset = -4; busy_offset <= 0; busy_offset++) begin
        for (int park_offset = -5; park_offset <= 3; park_offset++) begin
          latency_trial(target, busy_offset == -4 ? 99 : busy_offset, park_offset == -5 ? 99 : park_offset, 62, trial,
                        latency);
          trial++;
          seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
          if (latency > 10) begin
            fail($sformatf("head-of-chain latency %0d cycles (bank %0d, busy %0d, park %0d), worst case 10",
                           latency, target, busy_offset, park_offset));
          end
          worst_head_wake = latency > worst_head_wake ? latency : worst_head_wake;
        end
      end
    end
    histogram = "";
    foreach (seen[cycles]) begin
      histogram = {histogram, $sformatf(" %0d:%0d", cycles, seen[cycles])};
    end
    $display("LATENCY trials by cycles%s", histogram);
    run_bucket_park();
    $display("LATENCY worst over %0d trials and the cases of parks of the released bucket: %0d cycles", trial,
             worst_head_wake);
    $display("FIGURE head_wake_cycles %0d", worst_head_wake);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // ==========================================================================
  // Run workload
  // ==========================================================================

  task automatic run_workload();
    longint window_start;
    longint window_releases;
    longint window_stalls [2];
    int     window_cycles;
    int     waits_sent;
    real    rate;

    for (int bank = 0; bank < 8; bank++) begin
      semaphore_words[bank].delete();
      scratch_words[bank].delete();
      for (int i = 0; i < 8; i++) begin
        semaphore_words[bank].push_back(make_address(bank, 8 * i % BUCKETS, 8000 + i, 1'b0));
      end
      for (int i = 0; i < 32; i++) begin
        scratch_words[bank].push_back(make_address(bank, random_below(BUCKETS), 9000 + i, chance(50)));
      end
    end
    add_zero_mode = ADD_ZERO_STREAM;
    stream_store_percent = 70;
    stream_on = 1'b1;

    // One wait in about ten cycles, each with its add of zero in the stream
    window_cycles = 2000;
    waits_sent = 0;
    for (int i = 0; i < 300 + window_cycles; i++) begin
      if (i == 300) begin
        window_start    = cycle;
        window_releases = release_handshakes;
        window_stalls   = release_stalls;
      end
      if (chance(10) && busy_queue.size() < 160) begin
        int          channel;
        int          bank;
        logic [43:0] address;
        logic [63:0] current;
        channel = random_below(4);
        if (wait_queue[channel].size() == 0) begin
          bank    = random_below(8);
          address = semaphore_words[bank][random_below(8)];
          current = model.memory_word(word_of(address));
          if (chance(70)) begin
            void'(send_wait(channel, address, GREATER_OR_EQUAL, 1'b1, current + 64'(1 + random_below(3))));
          end else if (chance(50)) begin
            void'(send_wait(channel, address, EQUAL, 1'b1, current + 64'd1));
          end else begin
            void'(send_wait(channel, address, GREATER, 1'b0, current + 64'd1));
          end
          waits_sent++;
        end
      end
      step(1);
    end
    rate = real'(release_handshakes - window_releases) / real'(cycle - window_start);
    $display("WORKLOAD release ports not ready in %0d and %0d cycles of the window", release_stalls[0] - window_stalls[0],
             release_stalls[1] - window_stalls[1]);
    $display("WORKLOAD %0d releases and %0d waits in %0d cycles", release_handshakes - window_releases,
             waits_sent, cycle - window_start);
    $display("FIGURE releases_per_cycle %0.3f", rate);
    if (release_handshakes - window_releases < 2 * (cycle - window_start)) begin
      fail($sformatf("sustained release rate %0.3f per cycle, specified 2", rate));
    end

    // Drain: stream off, the pending adds of zero still go out
    stream_on = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      while (pending_add_zero[bank].size() > 0) begin
        release_queue[bank % 2].push_back(pending_add_zero[bank].pop_front());
      end
    end
    settle(3000);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // ==========================================================================
  // Run registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] held [3];

    // Map and reset values
    $display("CASE register map");
    expect_register(12'h000, 32'h5FE0_0100, "ID");
    expect_register(12'h004, 32'h1, "CTRL reset value");
    expect_register(12'h008, 32'h1, "STATUS");
    expect_register(12'h00C, 32'h0, "CLEAR reads 0");
    write_register(12'h004, 32'hFFFF_FFFF, 2);
    expect_register(12'h004, 32'h1, "CTRL keeps bit 0 alone");
    write_register(12'h004, 32'h0, -2);
    expect_register(12'h004, 32'h0, "CTRL written to 0");
    write_register(12'h004, 32'h2);
    expect_register(12'h004, 32'h0, "CTRL bit 1 is reserved");
    write_register(12'h004, 32'h1, 0, 4'hE);
    expect_register(12'h004, 32'h0, "CTRL after a write without strobe 0");
    write_register(12'h004, 32'h1, 0, 4'h1);
    expect_register(12'h004, 32'h1, "CTRL after a write with strobe 0 alone");
    write_register(12'h01C, 32'hFFFF_FFFF);
    write_register(12'h080, 32'hFFFF_FFFF);
    foreach (held[i]) begin
      held[i] = 0;
    end
    expect_register(12'h01C, 32'h0, "RETRIES is read only");
    expect_register(12'h060, 32'h0, "unmapped 0x060");
    expect_register(12'h080, 32'h0, "unmapped 0x080");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_register(12'h00C, 32'h0, "CLEAR after writes");
    write_register(12'h00C, 32'h1);

    // Counting with traffic
    $display("CASE counters in traffic");
    build_pool(24);
    traffic_reserved_budget = 3;
    traffic_on = 1'b1;
    wake_ready_mode = '{READY_RANDOM, READY_HIGH};
    wake_ready_percent = '{80, 100};
    fork
      begin
        step(600);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          read_register(12'h020 + 12'(4 * (i % 8)), value, i % 3);
        end
      end
    join
    traffic_on = 1'b0;
    wake_ready_mode = '{READY_HIGH, READY_HIGH};
    settle(3000);
    check_counters("counters after traffic");

    // Count enable off: the counters hold
    $display("CASE count enable");
    read_register(12'h010, held[0]);
    read_register(12'h014, held[1]);
    read_register(12'h018, held[2]);
    write_register(12'h004, 32'h0);
    traffic_on = 1'b1;
    step(300);
    traffic_on = 1'b0;
    settle(3000);
    expect_register(12'h010, held[0], "WAITS with counting off");
    expect_register(12'h014, held[1], "RELEASES with counting off");
    expect_register(12'h018, held[2], "WAKES with counting off");
    write_register(12'h00C, 32'h1, 0, 4'hE);
    expect_register(12'h010, held[0], "WAITS after a clear without strobe 0");

    // Clear, then a read beside a write in traffic
    $display("CASE clear in traffic");
    write_register(12'h00C, 32'h1);
    expect_register(12'h010, 32'h0, "WAITS after clear");
    expect_register(12'h014, 32'h0, "RELEASES after clear");
    expect_register(12'h018, 32'h0, "WAKES after clear");
    traffic_on = 1'b1;
    fork
      begin
        step(400);
      end
      begin
        logic [31:0] id;
        read_register(12'h000, id, 3);
        if (id !== 32'h5FE0_0100) begin
          fail("ID read beside a write");
        end
      end
      begin
        write_register(12'h00C, 32'h0);
      end
    join
    traffic_on = 1'b0;
    settle(3000);
    check_counters("counters after a clear in traffic");
  endtask

  // ==========================================================================
  // Run random
  // ==========================================================================

  task automatic run_random();
    build_pool(16 + random_below(24));
    traffic_reserved_budget = 4;
    traffic_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      traffic_wait_percent    = 10 + random_below(40);
      traffic_release_percent = 10 + random_below(50);
      add_zero_mode           = chance(80) ? ADD_ZERO_QUEUE : ADD_ZERO_OFF;
      for (int channel = 0; channel < 2; channel++) begin
        wake_ready_mode[channel]    = chance(50) ? READY_HIGH : READY_RANDOM;
        wake_ready_percent[channel] = 20 + random_below(80);
      end
      step(600);
    end
    traffic_on = 1'b0;
    add_zero_mode = ADD_ZERO_QUEUE;
    wake_ready_mode = '{READY_HIGH, READY_HIGH};
    settle(4000);
  endtask

  // ==========================================================================
  // Run review
  // ==========================================================================

  task automatic await_handshake(input int queue_id, input int limit);
    for (int waited = 0; waited < limit && !model.records.exists(queue_id); waited++) begin
      step(1);
    end
    if (!model.records.exists(queue_id)) begin
      fail($sformatf("wait of queue 0x%04h not accepted within %0d cycles", queue_id, limit));
    end
  endtask

  // Twelve waiters on the filler word stall their walk while wake0 is held
  // not ready, so the older park matches the recent value 1 with no room for
  // its wake. In the third variant both waits come in one cycle. The release
  // of 2 comes at least 60 cycles after the older handshake, which leaves the
  // older wake no excuse to follow the younger.
  task automatic review_matched_park(input int variant, input int ready_delay, input int trial);
    logic [43:0] word;
    logic [43:0] filler;
    int          older;
    int          younger;
    longint      start;
    string       label;
    string       names [3];

    names  = '{"own bucket", "shared bucket", "waits in one cycle"};
    label  = $sformatf("matched park behind a full wake queue, %s, ready at %0d", names[variant], ready_delay);
    word   = make_address(2, 10 + trial, 7200 + trial, 1'b0);
    filler = make_address(2, variant == 1 ? 10 + trial : 30 + trial, 7300 + trial, 1'b0);
    add_zero_mode = ADD_ZERO_OFF;

    send_release(0, STORE, word, 1'b1, 64'd1);
    for (int i = 0; i < 12; i++) begin
      void'(send_wait(i % 4, filler, EQUAL, 1'b1, 64'd7));
    end
    settle(400);

    wake_ready_mode[0] = READY_LOW;
    send_release(1, STORE, filler, 1'b1, 64'd7);
    step(40);

    if (variant == 2) begin
      older   = send_wait(0, word, GREATER_OR_EQUAL, 1'b1, 64'd1, cycle + 2);
      younger = send_wait(1, word, GREATER_OR_EQUAL, 1'b1, 64'd2, cycle + 2);
      await_handshake(younger, 100);
    end else begin
      older = send_wait(0, word, GREATER_OR_EQUAL, 1'b1, 64'd1);
      await_handshake(older, 100);
      step(10);
      younger = send_wait(1, word, GREATER_OR_EQUAL, 1'b1, 64'd2);
      await_handshake(younger, 100);
    end
    step(20);

    start = model.records[older].handshake_cycle + 60;
    if (start < cycle + 12) begin
      start = cycle + 12;
    end
    send_release(0, STORE, word, 1'b1, 64'd2, start);
    while (cycle < start + ready_delay) begin
      step(1);
    end
    wake_ready_mode[0] = READY_HIGH;
    settle(1000);

    expect_woken(older, {label, ", older"});
    expect_woken(younger, {label, ", younger"});
    if (model.was_woken(older) && model.was_woken(younger) &&
        model.wake_cycle_of(younger) < model.wake_cycle_of(older)) begin
      fail($sformatf("%s: wake0 gave the younger queue 0x%04h at cycle %0d before the older queue 0x%04h at cycle %0d",
                     label, younger, model.wake_cycle_of(younger), older, model.wake_cycle_of(older)));
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // A park in a full bank misses its check and then passes the given number
  // of releases to other words of the bank before the release that
  // satisfies it. Every eighth passing release walks a chain of eight.
  task automatic review_full_bank_park(input int bank, input logic [43:0] fillers [$], input int passing,
                                       input bit free_entry, input int trial);
    logic [43:0] word;
    int          park;
    string       label;

    if (free_entry) begin
      label = $sformatf("park in a full bank through %0d releases and a freed entry", passing + 1);
    end else begin
      label = $sformatf("park in a full bank through %0d releases", passing);
    end
    word  = make_address(bank, 2 + trial, 7400 + trial, 1'b0);
    add_zero_mode = ADD_ZERO_OFF;

    send_release(0, STORE, word, 1'b1, 64'd1);
    settle(200);
    park = send_wait(3, word, EQUAL, 1'b1, 64'h5A);
    await_handshake(park, 100);
    step(40);
    expect_register(12'h020 + 12'(4 * bank), 32'd128, {label, ", OCCUPANCY"});

    for (int i = 0; i < passing; i++) begin
      if (i % 8 == 7) begin
        send_release(i % 2, STORE, fillers[(i / 8) % fillers.size()], 1'b1, 64'h78);
      end else begin
        send_release(i % 2, STORE, make_address(bank, 20 + i % 16, 7500 + 64 * trial + i, 1'b0), 1'b1, 64'(i));
      end
    end
    settle(2000);
    expect_parked(park, {label, ", before its value"});

    if (free_entry) begin
      send_release(0, STORE, fillers[0], 1'b1, 64'h77);
      settle(1000);
      expect_parked(park, {label, ", after the freed entry"});
      expect_occupancy(bank, {label, ", after the freed entry"});
    end

    send_release(1, STORE, word, 1'b1, 64'h5A);
    settle(1000);
    expect_woken(park, label);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // Release0 to an empty bucket and release1 to the bucket of a head-of-chain
  // waiter, both to one bank in one cycle. The other three banks of the wake
  // channel get eight wakes each from releases at busy_offset, enough to keep
  // the arbiter full, and a park to the target bank comes at park_offset. An
  // offset of 99 leaves that part out. Alone, the pair must wake in 7 cycles,
  // the idle 6 and one for the release ahead of it in the bank.
  // park_bucket is the bucket of the park that arrives around the releases:
  // 62 beside the head waiter's bucket 60, or 60 itself, on another word. A
  // second park, on wait channel 2, comes at second_offset to second_bucket.
  task automatic review_pair_trial(input int target, input int busy_offset, input int park_offset, input int park_bucket,
                                   input int trial, output int latency, input int second_offset = 99,
                                   input int second_bucket = 62);
    logic [43:0] head_word;
    logic [43:0] empty_word;
    logic [43:0] busy_words [$];
    logic [43:0] park_word;
    logic [43:0] second_word;
    int          head;
    int          park;
    int          second;
    int          first_bank;
    longint      start;
    longint      empty_cycle;
    longint      head_cycle;

    first_bank = (target / 4) * 4;
    head_word  = make_address(target, 60, 7600 + trial, 1'b0);
    empty_word = make_address(target, 59, 7600 + trial, 1'b0);
    head = send_wait(0, head_word, EQUAL, 1'b1, 64'd1);
    busy_words.delete();
    for (int bank = first_bank; bank < first_bank + 4; bank++) begin
      if (bank != target) begin
        busy_words.push_back(make_address(bank, 61, 7600 + trial, 1'b0));
        if (busy_offset != 99) begin
          for (int i = 0; i < 8; i++) begin
            void'(send_wait(1 + i % 3, busy_words[$], EQUAL, 1'b1, 64'd1));
          end
        end
      end
    end
    settle(400);

    // Each channel's queue is kept in time order
    start = cycle + 20;
    if (busy_offset != 99 && busy_offset < 0) begin
      send_release(0, STORE, busy_words[0], 1'b1, 64'd1, start + busy_offset);
      send_release(1, STORE, busy_words[1], 1'b1, 64'd1, start + busy_offset);
      send_release(0, STORE, busy_words[2], 1'b1, 64'd1, start + busy_offset + 1);
    end
    send_release(0, STORE, empty_word, 1'b1, 64'd3, start);
    send_release(1, STORE, head_word, 1'b1, 64'd1, start);
    if (busy_offset != 99 && busy_offset > 0) begin
      send_release(0, STORE, busy_words[0], 1'b1, 64'd1, start + busy_offset);
      send_release(1, STORE, busy_words[1], 1'b1, 64'd1, start + busy_offset);
      send_release(0, STORE, busy_words[2], 1'b1, 64'd1, start + busy_offset + 1);
    end
    park_word = make_address(target, park_bucket, (park_bucket == 60 ? 40000 : 7800) + trial, 1'b0);
    second_word = make_address(target, second_bucket, 90000 + trial, 1'b0);
    if (second_offset != 99) begin
      second = send_wait(2, second_word, EQUAL, 1'b1, 64'hFFFF, start + second_offset);
    end
    if (park_offset != 99) begin
      park = send_wait(3, park_word, EQUAL, 1'b1, 64'hFFFF, start + park_offset);
    end
    settle(600);
    if (second_offset != 99) begin
      if (model.records[second].handshake_cycle != start + second_offset) begin
        fail($sformatf("same-bank pair trial %0d: second park at cycle %0d, planned %0d", trial,
                       model.records[second].handshake_cycle, start + second_offset));
      end
      send_release(1, STORE, second_word, 1'b1, 64'hFFFF);
      settle(200);
    end
    if (park_offset != 99) begin
      if (model.records[park].handshake_cycle != start + park_offset) begin
        fail($sformatf("same-bank pair trial %0d: park at cycle %0d, planned %0d", trial,
                       model.records[park].handshake_cycle, start + park_offset));
      end
      send_release(1, STORE, park_word, 1'b1, 64'hFFFF);
      settle(200);
    end

    empty_cycle = model.release_cycles[word_of(empty_word)][0];
    head_cycle  = model.release_cycles[word_of(head_word)][0];
    if (empty_cycle != start || head_cycle != start) begin
      fail($sformatf("same-bank pair trial %0d: releases at cycles %0d and %0d, planned %0d", trial, empty_cycle,
                     head_cycle, start));
    end
    latency = int'(model.wake_cycle_of(head) - head_cycle);
    if (!model.was_woken(head)) begin
      fail($sformatf("same-bank pair trial %0d: head waiter 0x%04h not woken", trial, head));
      latency = 0;
    end else if (latency > 11) begin
      fail($sformatf("same-bank pair, bank %0d, busy %0d, park %0d in bucket %0d: wake%0d of queue 0x%04h at cycle %0d, %0d cycles after the releases at cycle %0d, limit 11",
                     target, busy_offset, park_offset, park_bucket, target / 4, head, model.wake_cycle_of(head), latency,
                     head_cycle));
    end else if (busy_offset == 99 && park_offset == 99 && latency > 7) begin
      fail($sformatf("same-bank pair, bank %0d, idle: wake%0d of queue 0x%04h at cycle %0d, %0d cycles after the releases at cycle %0d, specified 7",
                     target, target / 4, head, model.wake_cycle_of(head), latency, head_cycle));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweeps over every bank
  // --------------------------------------------------------------------------

  int sweep_serial;

  initial begin
    sweep_serial = 0;
  end

  // As settle, in single cycles and without the tail
  task automatic settle_short(input int limit);
    int waited;
    waited = 0;
    while ((!queues_empty() || model.outstanding_required() > 0) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!queues_empty()) begin
      fail($sformatf("transfers still queued after %0d cycles", limit));
    end
  endtask

  // Tags with high bits set, so that address compares see both polarities
  function automatic int sweep_tag();
    sweep_serial++;
    return (random_below(1 << 19) << 11) | (sweep_serial % 2048);
  endfunction

  // A predicate with its compare value, the word before the park and the
  // release that must satisfy it. The values reach bit 6 and the upper half.
  typedef struct {
    logic [2:0]  predicate;
    logic        size64;
    bit          upper_half;
    logic [63:0] compare;
    logic [63:0] prior;
    logic [63:0] released;
  } live_case_t;

  function automatic live_case_t live_case(int index);
    case (index % 8)
      0:       return '{EQUAL, 1'b1, 1'b0, 64'h1234_5678_9ABC_DEF0, 64'h1234_5678_9ABC_DEF1, 64'h1234_5678_9ABC_DEF0};
      1:       return '{NOT_EQUAL, 1'b0, 1'b0, 64'h40, 64'h40, 64'h0};
      2:       return '{GREATER, 1'b0, 1'b0, 64'h40, 64'h40, 64'h41};
      3:       return '{GREATER_OR_EQUAL, 1'b1, 1'b0, 64'h1_0000_0000, 64'h0_FFFF_FFFF, 64'h1_0000_0005};
      4:       return '{LESS, 1'b0, 1'b1, 64'h80, 64'h80_0000_0000, 64'h7F_FFFF_FFFF};
      5:       return '{LESS_OR_EQUAL, 1'b0, 1'b0, 64'hC0, 64'hC1, 64'hC0};
      6:       return '{GREATER, 1'b1, 1'b0, 64'h1_0000_0040, 64'h1_0000_0040, 64'h1_0000_0041};
      default: return '{NOT_EQUAL, 1'b1, 1'b0, 64'h5, 64'h5, 64'h1_0000_0005};
    endcase
  endfunction

  // A full bank with a park in every slot, each woken by the live compare,
  // then eight parks that take the entries of a filler word one at a time,
  // each as soon as a release frees it. Sixteen rounds free every entry
  // once and give every slot every predicate twice.
  task automatic review_bank_churn(input int bank);
    logic [43:0] fillers [16];
    logic [43:0] words [8];
    logic [43:0] chain;
    int          parks [8];
    live_case_t  cases [8];

    // Eight waiters to a word, each for its own value
    add_zero_mode = ADD_ZERO_OFF;
    for (int i = 0; i < 128; i++) begin
      if (i % 8 == 0) begin
        fillers[i / 8] = make_address(bank, 40 + i / 8, sweep_tag(), 1'b0);
      end
      void'(send_wait(i % 4, fillers[i / 8], EQUAL, 1'b1, 64'h70 + 64'(i % 8)));
    end
    settle(4000);

    for (int round = 0; round < 16; round++) begin

      // Values before the parks
      for (int slot = 0; slot < 8; slot++) begin
        cases[slot] = live_case(slot + round);
        words[slot] = make_address(bank, slot, sweep_tag(), cases[slot].upper_half);
        send_release(slot % 2, STORE, words[slot], 1'b1, cases[slot].prior);
      end
      settle_short(100);
      step(4);

      // Two parks on each channel fill both of its slots
      for (int slot = 0; slot < 8; slot++) begin
        parks[slot] = send_wait(slot / 2, words[slot], cases[slot].predicate, cases[slot].size64, cases[slot].compare);
      end
      settle_short(200);
      step(30);
      for (int slot = 0; slot < 8; slot++) begin
        expect_parked(parks[slot], $sformatf("bank %0d round %0d slot %0d, before its release", bank, round, slot));
        send_release(slot % 2, STORE, words[slot], 1'b1, cases[slot].released);
      end
      settle_short(600);
      step(4);
      for (int slot = 0; slot < 8; slot++) begin
        expect_woken(parks[slot], $sformatf("bank %0d round %0d slot %0d, live compare", bank, round, slot));
      end

      // Eight parks on one word, then the filler waiters one by one
      chain = make_address(bank, 16 + round, sweep_tag(), 1'b0);
      for (int slot = 0; slot < 8; slot++) begin
        void'(send_wait(slot / 2, chain, EQUAL, 1'b1, 64'h77));
      end
      settle_short(200);
      step(30);
      for (int i = 0; i < 8; i++) begin
        send_release(i % 2, STORE, fillers[round], 1'b1, 64'h70 + 64'(i));
        settle_short(200);
        step(6);
      end
      fillers[round] = chain;
    end
    expect_occupancy(bank, $sformatf("bank %0d after the churn", bank));
    for (int i = 0; i < 16; i++) begin
      send_release(i % 2, STORE, fillers[i], 1'b1, 64'h77);
    end
    settle(4000);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // Two waiters in every bucket of every bank, which fills every bank. The
  // tail is unlinked, a repeat of its value wakes nothing, a third waiter
  // appends behind the head, and one release wakes both.
  // A chain's tail woken alone moves its bucket's tail back to the entry
  // ahead of it. The freed entry, the lowest free one, then goes to a park of
  // the next bucket, which takes a second park behind it, and a park of the
  // first bucket appends last. Were the first bucket's tail left on the
  // freed entry, that append would rewrite the other chain's link and cut
  // the second park off from its release. The bank is empty at the start.
  task automatic review_tail_unlink(input int bank, input int bucket);
    logic [43:0] words [5];
    logic [63:0] values [5];
    int          queues [5];
    int          order [5];

    add_zero_mode = ADD_ZERO_OFF;
    values = '{64'd5, 64'd7, 64'd5, 64'd9, 64'd5};
    order  = '{0, 1, 3, 4, 2};
    for (int i = 0; i < 5; i++) begin
      words[i] = make_address(bank, i < 2 || i == 4 ? bucket : (bucket + 1) % BUCKETS, sweep_tag(), 1'b0);
    end
    // Head and tail of the first bucket, the tail woken alone
    for (int i = 0; i < 2; i++) begin
      queues[i] = send_wait(i, words[i], EQUAL, 1'b1, values[i]);
      settle(200);
    end
    send_release(0, STORE, words[1], 1'b1, values[1]);
    settle(200);
    expect_woken(queues[1], $sformatf("bank %0d, bucket %0d: tail woken alone", bank, bucket));
    // Two parks of the other bucket, then one of the first
    for (int i = 2; i < 5; i++) begin
      queues[order[i]] = send_wait(i % 4, words[order[i]], EQUAL, 1'b1, values[order[i]]);
      settle(200);
    end
    send_release(1, STORE, words[3], 1'b1, values[3]);
    settle(200);
    expect_woken(queues[3], $sformatf("bank %0d, bucket %0d: second park of the next bucket after a park of the first",
                                      bank, bucket));
    foreach (order[i]) begin
      if (order[i] != 1 && order[i] != 3) begin
        send_release(i % 2, STORE, words[order[i]], 1'b1, values[order[i]]);
      end
    end
    settle(400);
    foreach (queues[i]) begin
      expect_woken(queues[i], $sformatf("bank %0d, bucket %0d: tail unlink case, waiter %0d", bank, bucket, i));
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  task automatic review_bucket_sweep();
    logic [43:0] heads [8][BUCKETS];
    logic [43:0] tails [8][BUCKETS];
    int          count;

    add_zero_mode = ADD_ZERO_OFF;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int bank = 0; bank < 8; bank++) begin
        heads[bank][bucket] = make_address(bank, bucket, sweep_tag(), 1'b0);
        tails[bank][bucket] = make_address(bank, bucket, sweep_tag(), 1'b1);
        void'(send_wait((bank + bucket) % 4, heads[bank][bucket], EQUAL, 1'b1, 64'd1));
      end
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int bank = 0; bank < 8; bank++) begin
        void'(send_wait((bank + bucket + 2) % 4, tails[bank][bucket], EQUAL, 1'b0, 64'd2));
      end
    end
    settle(6000);
    for (int bank = 0; bank < 8; bank++) begin
      expect_occupancy(bank, $sformatf("bank %0d with two waiters in every bucket", bank));
    end

    // The second round repeats the value, which must wake nothing. The
    // unlinked tail entries are still free then.
    count = 0;
    for (int round = 0; round < 2; round++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int bank = 0; bank < 8; bank++) begin
          send_release(count % 2, STORE, tails[bank][bucket], 1'b1, {32'd2, 32'd0});
          count++;
        end
      end
      settle(6000);
    end

    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int bank = 0; bank < 8; bank++) begin
        void'(send_wait((bank + bucket + 1) % 4, heads[bank][bucket], GREATER_OR_EQUAL, 1'b1, 64'd1));
      end
    end
    settle(6000);

    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int bank = 0; bank < 8; bank++) begin
        send_release(count % 2, STORE, heads[bank][bucket], 1'b1, 64'd1);
        count++;
      end
    end
    settle(6000);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // A wait and the release that satisfies it in one cycle. Sixteen pairs
  // for every bank reach every recent-release entry, and the next sixteen
  // reach each entry again with the upper tag bits inverted. In the last
  // eight a second release to the bank follows in the next cycle.
  task automatic review_entry_sweep();
    logic [43:0] words [$];
    int          queues [$];
    int          tags [8][16];
    longint      start;
    longint      release_cycle;

    add_zero_mode = ADD_ZERO_OFF;
    start = cycle + 8;
    for (int pair = 0; pair < 8 * 40; pair++) begin
      int          bank;
      int          round;
      int          tag;
      logic [63:0] value;
      bank  = pair % 8;
      round = pair / 8;
      if (round < 16) begin
        tag = sweep_tag();
        tags[bank][round] = tag;
      end else if (round < 32) begin
        tag = tags[bank][round - 16] ^ 32'h3FFF_FFFF;
      end else begin
        tag = sweep_tag();
      end
      value = {32'(next_random()), 32'(next_random())};
      words.push_back(make_address(bank, 20 + round % 20, tag, 1'b0));
      queues.push_back(send_wait(pair % 4, words[$], EQUAL, 1'b1, value, start + 4 * pair));
      send_release(pair % 2, STORE, words[$], 1'b1, value, start + 4 * pair);
      if (round >= 32) begin
        send_release((pair + 1) % 2, STORE, make_address(bank, 45, sweep_tag(), 1'b0), 1'b1, value, start + 4 * pair + 1);
      end
    end
    settle(4000);
    foreach (queues[i]) begin
      release_cycle = model.release_cycles[word_of(words[i])][0];
      if (!model.records.exists(queues[i]) || model.records[queues[i]].handshake_cycle != release_cycle) begin
        fail($sformatf("recent-entry sweep, pair %0d: wait and release not in one cycle", i));
      end
      expect_woken(queues[i], $sformatf("recent-entry sweep, bank %0d round %0d", i % 8, i / 8));
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // An overwritten value in one bank at a time: a walk of forty waiters
  // holds 5 and then 0 in the bank's release queue while waits for 5 park
  // in all eight slots. Padding releases give the stamps of the two passes
  // opposite values of bit 3.
  task automatic review_busy_sweep();
    logic [43:0] chains [8];
    logic [43:0] word;
    int          queues [8];
    int          padding;

    add_zero_mode = ADD_ZERO_OFF;
    for (int bank = 0; bank < 8; bank++) begin
      chains[bank] = make_address(bank, 50, sweep_tag(), 1'b0);
    end
    for (int i = 0; i < 40; i++) begin
      for (int bank = 0; bank < 8; bank++) begin
        void'(send_wait((i + bank) % 4, chains[bank], EQUAL, 1'b1, 64'hFFFF));
      end
    end
    settle(3000);

    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 8; bank++) begin
        word = make_address(bank, 51, sweep_tag(), pass == 1);
        padding = 0;
        while ((((bank_releases[bank] + padding + 3) >> 3) & 1) != pass) begin
          padding++;
        end
        for (int i = 0; i < padding; i++) begin
          send_release(i % 2, STORE, make_address(bank, 52, sweep_tag(), 1'b0), 1'b1, 64'(i));
        end
        settle_short(200);
        step(4);

        send_release(0, STORE, chains[bank], 1'b1, 64'd1);
        send_release(0, STORE, word, 1'b0, 64'd5);
        send_release(0, STORE, word, 1'b0, 64'd0);
        settle_short(50);
        for (int slot = 0; slot < 8; slot++) begin
          queues[slot] = send_wait(slot / 2, word, EQUAL, 1'b0, 64'd5);
        end
        settle_short(400);
        step(100);
        for (int slot = 0; slot < 8; slot++) begin
          expect_parked(queues[slot], $sformatf("overwritten value in busy bank %0d, pass %0d", bank, pass));
        end
        send_release(1, STORE, word, 1'b0, 64'd5);
        settle_short(600);
        for (int slot = 0; slot < 8; slot++) begin
          expect_woken(queues[slot], $sformatf("overwritten value in busy bank %0d, pass %0d, later write", bank, pass));
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      send_release(bank % 2, STORE, chains[bank], 1'b1, 64'hFFFF);
    end
    settle(4000);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // A wait and a release to one bucket at offsets -4 to +8 in every bank,
  // four cycles apart, on every wait channel. In the second pass a filler
  // park goes one cycle ahead on the same channel, so the race park takes
  // the channel's second slot.
  task automatic review_race_sweep();
    logic [43:0] residents [8];
    logic [43:0] fillers [8];
    logic [43:0] words [8];
    int          resident_queues [8];
    int          queues [8];
    longint      start;

    add_zero_mode = ADD_ZERO_OFF;
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 8; bank++) begin
        residents[bank] = make_address(bank, 17, sweep_tag(), 1'b0);
        fillers[bank]   = make_address(bank, 18, sweep_tag(), 1'b0);
        resident_queues[bank] = send_wait(bank % 4, residents[bank], EQUAL, 1'b1, 64'hFFFF);
      end
      settle(400);

      for (int trial = 0; trial < 4 * 13; trial++) begin
        int offset;
        offset = trial % 13 - 4;
        start = cycle + 12;
        for (int bank = 0; bank < 8; bank++) begin
          int channel;
          channel = (bank + trial / 13) % 4;
          words[bank] = make_address(bank, 17, sweep_tag(), 1'b0);
          if (pass == 1) begin
            void'(send_wait(channel, fillers[bank], EQUAL, 1'b1, 64'hFFFF, start + 4 * bank - 1));
          end
          queues[bank] = send_wait(channel, words[bank], EQUAL, 1'b1, 64'd5, start + 4 * bank);
        end
        for (int bank = 0; bank < 8; bank++) begin
          send_release(bank % 2, STORE, words[bank], 1'b1, 64'd5, start + 4 * bank + offset);
        end
        settle(600);
        for (int bank = 0; bank < 8; bank++) begin
          longint apart;
          if (!model.records.exists(queues[bank])) begin
            fail($sformatf("race sweep, bank %0d offset %0d: wait not accepted", bank, offset));
            continue;
          end
          apart = model.release_cycles[word_of(words[bank])][0] - model.records[queues[bank]].handshake_cycle;
          if (apart != offset) begin
            fail($sformatf("race sweep, bank %0d offset %0d: handshakes %0d cycles apart", bank, offset, apart));
          end
          if (model.is_parked(queues[bank])) begin
            if (offset >= 0) begin
              fail($sformatf("race sweep, bank %0d offset %0d: queue 0x%04h not woken", bank, offset, queues[bank]));
            end
            send_release(bank % 2, ADD, words[bank], 1'b1, 64'd0);
          end
        end
        settle(600);
      end
      for (int bank = 0; bank < 8; bank++) begin
        expect_parked(resident_queues[bank], $sformatf("race sweep, older entry in bank %0d", bank));
        send_release(bank % 2, STORE, residents[bank], 1'b1, 64'hFFFF);
        if (pass == 1) begin
          send_release(bank % 2, STORE, fillers[bank], 1'b1, 64'hFFFF);
        end
      end
      settle(1000);
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // ==========================================================================
  // Parks of the released bucket
  // ==========================================================================

  // Interface section 6.4: a head-of-chain waiter wakes within 11 cycles of
  // its release when a park of its own bucket, on another word, arrives just
  // before the release. Wait W (64-bit, equal 0x2A) is alone on word A in
  // bucket 23 of bank 3, and banks 0, 1 and 2 of wake channel 0 hold four,
  // four and three waiters on one word each. Counted from the cycle of the
  // release to A (cycle 0): bank 2's word is released at -4, those of banks
  // 0 and 1 at -3, wait P (64-bit, never satisfied) on word B of bucket 23
  // at -3, and at 0 release0 goes to an empty bucket of bank 3 while
  // release1 writes 0x2A to A. P's add of zero comes after the case.
  task automatic bucket_park_case(input int variant, output int latency);
    logic [43:0] head_word;
    logic [43:0] park_word;
    logic [43:0] empty_word;
    logic [43:0] busy_words [3];
    int          head;
    int          park;
    int          counts [3];
    longint      start;
    longint      head_cycle;

    add_zero_mode = ADD_ZERO_QUEUE;
    counts     = '{3 + variant % 2, 3 + variant / 2 % 2, 3 + variant / 4 % 2};
    head_word  = make_address(3, 23, 50000 + 8 * variant, 1'b0);
    park_word  = make_address(3, 23, 50001 + 8 * variant, 1'b0);
    empty_word = make_address(3, 59, 50002 + 8 * variant, 1'b0);
    head = send_wait(0, head_word, EQUAL, 1'b1, 64'h2A);
    for (int bank = 0; bank < 3; bank++) begin
      busy_words[bank] = make_address(bank, 23, 50003 + 8 * variant + bank, 1'b0);
      for (int i = 0; i < counts[bank]; i++) begin
        void'(send_wait(1 + i % 3, busy_words[bank], EQUAL, 1'b1, 64'd9));
      end
    end
    settle(400);

    start = cycle + 20;
    send_release(0, STORE, busy_words[2], 1'b1, 64'd9, start - 4);
    send_release(0, STORE, busy_words[0], 1'b1, 64'd9, start - 3);
    send_release(1, STORE, busy_words[1], 1'b1, 64'd9, start - 3);
    add_zero_mode = ADD_ZERO_OFF;
    park = send_wait(3, park_word, EQUAL, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF, start - 3);
    send_release(0, STORE, empty_word, 1'b1, 64'd3, start);
    send_release(1, STORE, head_word, 1'b1, 64'h2A, start);
    settle(600);

    head_cycle = model.release_cycles[word_of(head_word)][$];
    if (model.release_cycles[word_of(empty_word)][$] != start || head_cycle != start ||
        model.release_cycles[word_of(busy_words[2])][$] != start - 4 ||
        model.release_cycles[word_of(busy_words[0])][$] != start - 3 ||
        model.release_cycles[word_of(busy_words[1])][$] != start - 3 ||
        model.records[park].handshake_cycle != start - 3) begin
      fail($sformatf("park of the released bucket: transfers off their planned cycles around cycle %0d", start));
    end
    latency = int'(model.wake_cycle_of(head) - head_cycle);
    if (!model.was_woken(head)) begin
      fail($sformatf("park of the released bucket: head waiter 0x%04h not woken", head));
      latency = 0;
    end else if (latency > 11) begin
      fail($sformatf("park of the released bucket: wake0 of queue 0x%04h at cycle %0d, %0d cycles after its release at cycle %0d, limit 11",
                     head, model.wake_cycle_of(head), latency, head_cycle));
    end

    // P's add of zero, and a release that wakes it
    send_release(1, ADD, park_word, 1'b1, 64'd0);
    send_release(1, STORE, park_word, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF);
    settle(200);
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // Two parks to the target bank around a same-bank pair: the first to the
  // head waiter's bucket, the second one to five cycles ahead of it, to the
  // same bucket or to another. Interface section 6.4 counts one park, and
  // this run fails while two parks can hold the head wake past 11 cycles.
  task automatic run_two_parks();
    int latency;
    int trial;
    int over;
    int busy_offsets [$];
    int seen [2][int];
    string histogram;

    watchdog_cycles = 2000000;
    add_zero_mode = ADD_ZERO_OFF;
    busy_offsets = '{99, -8, -6, -5, -4, -3, -2, 1, 2, 3, 4};
    trial = 0;
    over = 0;
    $display("CASE two parks to the head waiter's bank, the first to its bucket");
    foreach (busy_offsets[i]) begin
      for (int first = -6; first <= 1; first++) begin
        for (int gap = 1; gap <= 5; gap++) begin
          for (int same = 0; same < 2; same++) begin
            review_pair_trial(1, busy_offsets[i], first, 60, 3000 + trial, latency, first - gap, same == 1 ? 60 : 62);
            trial++;
            seen[same][latency] = seen[same].exists(latency) ? seen[same][latency] + 1 : 1;
            if (latency > 11) begin
              over++;
            end
          end
        end
      end
    end
    for (int same = 0; same < 2; same++) begin
      histogram = "";
      foreach (seen[same][cycles]) begin
        histogram = {histogram, $sformatf(" %0d:%0d", cycles, seen[same][cycles])};
      end
      $display("NOTE two parks, the second to %s: trials by cycles%s",
               same == 1 ? string'("the same bucket") : string'("another bucket"), histogram);
    end
    $display("NOTE two parks: %0d of %0d trials over 11 cycles", over, trial);
    if (over > 0) begin
      fail($sformatf("two parks: the head wake took more than 11 cycles in %0d of %0d trials", over, trial));
    end
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  // bucket_park_case, then the head-of-chain sweeps of test=latency and of the
  // same-bank pair with the park in the head waiter's own bucket. Runs at the
  // end of test=latency, and alone as test=bucket_park.
  task automatic run_bucket_park();
    int latency;
    int worst;
    int trial;
    int busy_offsets [$];
    int seen [int];
    string histogram;

    // Banks 0, 1 and 2 hold three or four waiters each, in every combination
    $display("CASE park of the released bucket: wake channel busy, release0 to an empty bucket");
    histogram = "";
    for (int variant = 0; variant < 8; variant++) begin
      bucket_park_case(variant, latency);
      histogram = {histogram, $sformatf(" %0d", latency)};
      worst_head_wake = latency > worst_head_wake ? latency : worst_head_wake;
    end
    $display("NOTE park of the released bucket: head wake cycles after its release, by variant%s, limit 11", histogram);

    // The other banks' releases run from well ahead of the target release to
    // two cycles after it, since a park append to the head's bucket puts the
    // head's wake two cycles later
    $display("CASE park of the released bucket: release alone in its bank");
    add_zero_mode = ADD_ZERO_OFF;
    worst = 0;
    trial = 0;
    for (int target = 0; target < 8; target += 5) begin
      for (int busy_offset = -7; busy_offset <= 4; busy_offset++) begin
        for (int park_offset = -6; park_offset <= 3; park_offset++) begin
          latency_trial(target, busy_offset == -7 ? 99 : busy_offset, park_offset, 60, 500 + trial, latency);
          trial++;
          seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
          if (latency > 11) begin
            fail($sformatf("head-of-chain latency %0d cycles (bank %0d, busy %0d, park %0d in the head's bucket), limit 11",
                           latency, target, busy_offset, park_offset));
          end
          worst = latency > worst ? latency : worst;
        end
      end
    end
    histogram = "";
    foreach (seen[cycles]) begin
      histogram = {histogram, $sformatf(" %0d:%0d", cycles, seen[cycles])};
    end
    $display("NOTE park of the released bucket, release alone: head wake %0d cycles at worst, limit 11, trials by cycles%s",
             worst, histogram);
    worst_head_wake = worst > worst_head_wake ? worst : worst_head_wake;

    // Offsets -1 and 0 would put two releases on one channel in one cycle
    $display("CASE park of the released bucket: two releases to one bank in one cycle");
    busy_offsets = '{99, -10, -9, -8, -7, -6, -5, -4, -3, -2, 1, 2, 3, 4, 5};
    seen.delete();
    worst = 0;
    trial = 0;
    for (int side = 0; side < 2; side++) begin
      foreach (busy_offsets[i]) begin
        for (int park_offset = -7; park_offset <= 3; park_offset++) begin
          review_pair_trial(side == 0 ? 1 : 6, busy_offsets[i], park_offset, 60, 500 + trial, latency);
          trial++;
          seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
          worst = latency > worst ? latency : worst;
        end
      end
    end
    histogram = "";
    foreach (seen[cycles]) begin
      histogram = {histogram, $sformatf(" %0d:%0d", cycles, seen[cycles])};
    end
    $display("NOTE park of the released bucket, same-bank pair: head wake %0d cycles at worst, limit 11, trials by cycles%s",
             worst, histogram);
    worst_head_wake = worst > worst_head_wake ? worst : worst_head_wake;
    add_zero_mode = ADD_ZERO_QUEUE;
  endtask

  task automatic run_review();
    logic [43:0] fillers [$];
    int          delays [$];
    int          passing [$];
    int          busy_offsets [$];
    int          latency;
    int          worst;
    int          idle [2];
    int          trial;
    int          seen [int];
    string       histogram;

    // Runs first, so that each bank's first sixteen pairs meet recent-release
    // entries that were never written since reset
    $display("CASE review sweep: every recent-release entry");
    review_entry_sweep();

    $display("CASE review R17: matched park behind a full wake queue");
    delays = '{-8, -1, 0, 1, 3, 8};
    trial = 0;
    for (int variant = 0; variant < 3; variant++) begin
      foreach (delays[i]) begin
        review_matched_park(variant, delays[i], trial);
        trial++;
      end
    end

    // Passing counts put the satisfying release 16, 33, 48 and 56 releases
    // after the stamp, and 48 for the park that takes a freed entry.
    $display("CASE review R18: park in a full bank through more than 32 releases");
    stalls_expected_zero = 1'b0;
    fill_bank(5, 128, 64'h77, fillers);
    passing = '{16, 33, 48, 56};
    foreach (passing[i]) begin
      review_full_bank_park(5, fillers, passing[i], 1'b0, i);
    end
    review_full_bank_park(5, fillers, 47, 1'b1, passing.size());
    drain_words(fillers, 64'h77);
    write_register(12'h00C, 32'h1);
    stalls_expected_zero = 1'b1;

    $display("CASE review R19: two releases to one bank in one cycle");
    add_zero_mode = ADD_ZERO_OFF;
    busy_offsets = '{99, -7, -6, -5, -4, -3, -2, 1, 2};
    worst = 0;
    trial = 0;
    foreach (idle[i]) begin
      idle[i] = 0;
    end
    for (int side = 0; side < 2; side++) begin
      foreach (busy_offsets[i]) begin
        for (int park_offset = -7; park_offset <= 3; park_offset++) begin
          int offset;
          offset = park_offset == -7 ? 99 : park_offset;
          review_pair_trial(side == 0 ? 1 : 6, busy_offsets[i], offset, 62, trial, latency);
          trial++;
          seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
          worst = latency > worst ? latency : worst;
          if (busy_offsets[i] == 99 && offset == 99) begin
            idle[side] = latency;
          end
        end
      end
    end
    histogram = "";
    foreach (seen[cycles]) begin
      histogram = {histogram, $sformatf(" %0d:%0d", cycles, seen[cycles])};
    end
    $display("NOTE same-bank pair head wake %0d cycles at worst, idle %0d and %0d, limit 11, trials by cycles%s", worst,
             idle[0], idle[1], histogram);
    add_zero_mode = ADD_ZERO_QUEUE;

    $display("CASE review sweep: parks in every slot of every full bank");
    stalls_expected_zero = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      review_bank_churn(bank);
    end
    write_register(12'h00C, 32'h1);
    stalls_expected_zero = 1'b1;

    $display("CASE review sweep: two waiters in every bucket");
    review_bucket_sweep();

    $display("CASE review sweep: a tail woken alone in every bucket, then parks that reuse its entry");
    for (int bank = 0; bank < 8; bank += 5) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        review_tail_unlink(bank, bucket);
      end
    end

    $display("CASE review sweep: overwritten value in every busy bank");
    review_busy_sweep();

    $display("CASE review sweep: wait and release races in every bank");
    review_race_sweep();
  endtask

  // ==========================================================================
  // Signature
  // ==========================================================================

  // Bit 32 of an entry marks it as present. The index is 16 * run + seed mod 16.
  logic [32:0] expected_signatures [0:255];

  function automatic int run_index(string name);
    case (name)
      "ordering":       return 0;
      "race":           return 1;
      "reset_core":     return 2;
      "reset_reg":      return 3;
      "full_bank":      return 4;
      "backpressure":   return 5;
      "latency":        return 6;
      "workload":       return 7;
      "registers":      return 8;
      "random":         return 9;
      "review":         return 10;
      "full_bank_hang": return 11;
      "release_order":  return 12;
      "reset_reads":    return 13;
      "bucket_park":    return 14;
      "two_parks":      return 15;
      default:          return -1;
    endcase
  endfunction

  task automatic check_signature(input int index, input bit check_required);
    int file;
    foreach (expected_signatures[i]) begin
      expected_signatures[i] = '0;
    end
    file = $fopen(SIGNATURE_FILE, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(SIGNATURE_FILE, expected_signatures);
    end
    $display("SIGNATURE test=%s seed=%0d index=%0d crc=%08h", test_name, seed, index, signature);
    if (expected_signatures[index][32]) begin
      if (expected_signatures[index][31:0] != signature) begin
        fail($sformatf("signature %08h, expected %08h", signature, expected_signatures[index][31:0]));
      end
    end else if (check_required && file == 0) begin
      fail($sformatf("no expected signature for this run, %s not found", SIGNATURE_FILE));
    end else if (check_required) begin
      fail("no expected signature for this run");
    end else begin
      $display("NOTE no expected signature for this run");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int index;
    int signature_check;
    int total;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("signature_check=%d", signature_check)) begin
      signature_check = 0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(next_random());
    index = run_index(test_name);

    // Both resets together at power-up
    step(20);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checks_on = 1'b1;
    step(30);

    if (index < 0) begin
      fail($sformatf("unknown run %s", test_name));
    end else begin
      $display("RUN test=%s seed=%0d", test_name, seed);
      case (test_name)
        "ordering":       run_ordering();
        "race":           run_race();
        "reset_core":     run_reset_core();
        "reset_reg":      run_reset_reg();
        "full_bank":      run_full_bank();
        "backpressure":   run_backpressure();
        "latency":        run_latency();
        "workload":       run_workload();
        "registers":      run_registers();
        "review":         run_review();
        "full_bank_hang": run_full_bank_hang();
        "release_order":  run_release_order();
        "reset_reads":    run_reset_reads();
        "bucket_park":    run_bucket_park();
        "two_parks":      run_two_parks();
        default:          run_random();
      endcase
      settle(4000);
      check_counters("end of run");
      model.final_check(cycle);
      check_signature(16 * index + seed % 16, signature_check != 0);
    end

    total = test_errors + model.error_count + checker_errors + master_errors;
    $display("RESULT cycles %0d waits %0d releases %0d wakes %0d retries %0d errors %0d", cycle, model.waits_seen,
             model.releases_seen, model.wakes_seen, model.retries_seen, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= watchdog_cycles);
    $display("ERROR watchdog: run still going after %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
