// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam string LEVEL = "sfe";
  localparam int CHAINS = 36;
`else
  localparam string LEVEL = "sfe_bank";
  localparam int CHAINS = 4;
`endif

  // Bits checked at each scan output once its chain is full
  localparam int CHECKED = 512;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Device under test
  // Functional inputs stay open. With scan_en high every flop takes SI and
  // every clock gate is open, so they cannot affect the shift.
`ifdef SCAN_TOP
  sfe dut (
    .clk      (clk),
    .reg_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  sfe_bank dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int lengths [CHAINS];
  bit pattern [CHAINS][];
  int wrong   [CHAINS];
  int first   [CHAINS];

  initial begin
    string text;
    int count;
    int value;
    int digits;
    int longest;
    int shortest;
    int cycles;
    int failed;
    bit expected;
    logic [31:0] state;

    // Chain lengths, as +lengths=L0,L1,...
    if (!$value$plusargs("lengths=%s", text)) begin
      text = "";
    end
    count = 0;
    value = 0;
    digits = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (count < CHAINS) begin
          lengths[count] = (digits > 0) ? value : 0;
        end
        count++;
        value = 0;
        digits = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = 10 * value + int'(text[index] - "0");
        digits++;
      end else begin
        digits = -CHAINS;
      end
    end
    if (count != CHAINS) begin
      $display("SCAN FAIL %s: %0d chain lengths given for %0d chains", LEVEL, count, CHAINS);
      $fatal(1);
    end

    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1) begin
        $display("SCAN FAIL %s: no length for chain %0d", LEVEL, chain);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      shortest = (chain == 0 || lengths[chain] < shortest) ? lengths[chain] : shortest;
    end
    cycles = longest + CHECKED;

    // Patterns
    // Each chain gets its own xorshift sequence, so that a chain wired to
    // the wrong port or with a wrong length also fails.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      wrong[chain] = 0;
      first[chain] = -1;
    end

    // Shift and compare
    // Every SDFH stage inverts, so a chain of odd length returns its input
    // inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] - 1) begin
          expected = pattern[chain][cycle - lengths[chain] + 1] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
      end
    end

    // Result
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d (length %0d)", chain, wrong[chain],
                 cycles - lengths[chain] + 1, first[chain], lengths[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %s: %0d of %0d chains wrong", LEVEL, failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %s: %0d chains of %0d to %0d flops, %0d shift cycles, at least %0d bits checked on each",
             LEVEL, CHAINS, shortest, longest, cycles, CHECKED + 1);
    $finish;
  end

endmodule
