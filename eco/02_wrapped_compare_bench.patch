--- a/model/sfe_model_pkg.sv
+++ b/model/sfe_model_pkg.sv
@@ -101,20 +101,32 @@
   function automatic bit satisfies(wait_command_t command, logic [63:0] word_value);
     logic [63:0] memory;
     logic [63:0] compare;
+    logic [31:0] difference;
+    bit          greater;
+    bit          less;
     if (command.size64) begin
       memory  = word_value;
       compare = command.value;
+      greater = memory > compare;
+      less    = memory < compare;
     end else begin
       memory  = command.address[0] ? {32'd0, word_value[63:32]} : {32'd0, word_value[31:0]};
       compare = {32'd0, command.value[31:0]};
+
+      // 32-bit waits order by the wrapped difference, so that fence counters
+      // keep their order across rollover. A difference of exactly 2^31
+      // counts as less, and neither value is then greater than the other.
+      difference = memory[31:0] - compare[31:0];
+      greater    = difference != 32'd0 && !difference[31];
+      less       = difference[31];
     end
     case (command.predicate)
       EQUAL:            return memory == compare;
       NOT_EQUAL:        return memory != compare;
-      GREATER:          return memory > compare;
-      GREATER_OR_EQUAL: return memory >= compare;
-      LESS:             return memory < compare;
-      LESS_OR_EQUAL:    return memory <= compare;
+      GREATER:          return greater;
+      GREATER_OR_EQUAL: return greater || memory == compare;
+      LESS:             return less;
+      LESS_OR_EQUAL:    return less || memory == compare;
       default:          return 1'b0;
     endcase
   endfunction
--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -7,7 +7,7 @@
   import sfe_model_pkg::*;
 
   localparam longint WATCHDOG_CYCLES = 200000;
-  localparam string  SIGNATURE_FILE  = "tests/cases/signatures.hex";
+  localparam string  SIGNATURE_FILE  = "tests/cases/signatures_eco.hex";
 
   // Release operations
   localparam int STORE = 0;
@@ -1163,6 +1163,7 @@
     expect_parked(queues[4], "reserved predicate 7");
 
     run_model_cases();
+    run_rollover_cases();
   endtask
 
   // ==========================================================================
@@ -1353,6 +1354,169 @@
       end
     end
   endtask
+
+  // ==========================================================================
+  // Rollover cases
+  // ==========================================================================
+
+  // Compare and memory values of the compared data, and the predicates that
+  // they satisfy, one mask bit each for greater, greater or equal, less and
+  // less or equal. The 32-bit masks follow the wrapped difference, so most
+  // of them differ from an unsigned compare.
+  typedef struct {
+    string       name;
+    logic        size64;
+    logic [63:0] compare;
+    logic [63:0] memory;
+    logic [3:0]  satisfied;
+  } rollover_case_t;
+
+  localparam int ROLLOVER_CASES = 11;
+
+  function automatic rollover_case_t rollover_case(int index);
+    case (index)
+      0:       return '{"greater across rollover", 1'b0, 64'hFFFF_FFF0, 64'h0000_0005, 4'b0011};
+      1:       return '{"less across rollover", 1'b0, 64'h0000_0005, 64'hFFFF_FFF0, 4'b1100};
+      2:       return '{"memory 2^31 above compare", 1'b0, 64'h0000_1000, 64'h8000_1000, 4'b1100};
+      3:       return '{"memory 2^31 below compare", 1'b0, 64'h8000_1000, 64'h0000_1000, 4'b1100};
+      4:       return '{"wrapped difference 2^31 - 1", 1'b0, 64'h8000_0011, 64'h0000_0010, 4'b0011};
+      5:       return '{"wrapped difference 2^31 + 1", 1'b0, 64'h0000_0010, 64'h8000_0011, 4'b1100};
+      6:       return '{"equal at bit 31", 1'b0, 64'h8000_0000, 64'h8000_0000, 4'b1010};
+      7:       return '{"64-bit compare below 2^64", 1'b1, 64'hFFFF_FFFF_FFFF_FFF0, 64'h0000_0000_0000_0005, 4'b1100};
+      8:       return '{"64-bit memory below 2^64", 1'b1, 64'h0000_0000_0000_0005, 64'hFFFF_FFFF_FFFF_FFF0, 4'b0011};
+      9:       return '{"64-bit difference 2^63", 1'b1, 64'h0000_0000_0000_1000, 64'h8000_0000_0000_1000, 4'b0011};
+      default: return '{"64-bit low word 2^31 above", 1'b1, 64'h0000_0000_0000_0005, 64'h0000_0000_8000_0006, 4'b0011};
+    endcase
+  endfunction
+
+  // A 32-bit wait sees its value in the chosen half. The other half holds
+  // the value 2^31 away, which orders the other way, so that a wait that
+  // reads the wrong half fails.
+  function automatic logic [63:0] rollover_word(rollover_case_t entry, bit upper_half, logic [63:0] value);
+    logic [31:0] other;
+    if (entry.size64) begin
+      return value;
+    end
+    other = value[31:0] ^ 32'h8000_0000;
+    return upper_half ? {value[31:0], other} : {other, value[31:0]};
+  endfunction
+
+  function automatic string rollover_label(rollover_case_t entry, bit upper_half, string check);
+    string place;
+    if (entry.size64) begin
+      place = upper_half ? "field bit 0 set" : "aligned";
+    end else begin
+      place = upper_half ? "upper half" : "lower half";
+    end
+    return $sformatf("rollover, %s, %s, %s", entry.name, place, check);
+  endfunction
+
+  task automatic expect_rollover(input rollover_case_t entry, input int queues [$], input int first, input string label);
+    string names [4];
+    names = '{"greater", "greater or equal", "less", "less or equal"};
+    foreach (queues[i]) begin
+      if (entry.satisfied[first + i]) begin
+        expect_woken(queues[i], {label, ", ", names[first + i]});
+      end else begin
+        expect_parked(queues[i], {label, ", ", names[first + i]});
+      end
+    end
+  endtask
+
+  // The word holds the memory value before the four waits arrive, and their
+  // adds of zero are held back, so only the check of each park against the
+  // recent releases can wake them. Compare minus 1 and plus 1 then clear the
+  // bucket.
+  task automatic rollover_park_case(input rollover_case_t entry, input bit upper_half, input int bank, input int bucket,
+                                    input int tag);
+    logic [43:0] address;
+    int          queues [$];
+    string       label;
+
+    label   = rollover_label(entry, upper_half, "at the park");
+    address = make_address(bank, bucket, tag, upper_half);
+    send_release(tag % 2, STORE, address, 1'b1, rollover_word(entry, upper_half, entry.memory));
+    settle(200);
+
+    add_zero_mode = ADD_ZERO_OFF;
+    for (int i = 0; i < 4; i++) begin
+      queues.push_back(send_wait(i, address, 3'(GREATER + i), entry.size64, entry.compare));
+    end
+    settle(200);
+    step(60);
+    add_zero_mode = ADD_ZERO_QUEUE;
+    expect_rollover(entry, queues, 0, label);
+
+    send_release(0, STORE, address, 1'b1, rollover_word(entry, upper_half, entry.compare - 64'd1));
+    send_release(1, STORE, address, 1'b1, rollover_word(entry, upper_half, entry.compare + 64'd1));
+    settle(300);
+    foreach (queues[i]) begin
+      expect_woken(queues[i], {label, ", cleared"});
+    end
+  endtask
+
+  // Greater and greater or equal park on a word that holds compare minus 1,
+  // less and less or equal on a word of the same bucket that holds compare
+  // plus 1. Neither value satisfies its waits in either revision, so every
+  // wake comes from the walk of the later release of the memory value.
+  task automatic rollover_walk_case(input rollover_case_t entry, input bit upper_half, input int bank, input int bucket,
+                                    input int tag);
+    logic [43:0] rising;
+    logic [43:0] falling;
+    int          rising_queues [$];
+    int          falling_queues [$];
+    string       label;
+
+    label   = rollover_label(entry, upper_half, "in the walk");
+    rising  = make_address(bank, bucket, tag, upper_half);
+    falling = make_address(bank, bucket, tag + 1, upper_half);
+    send_release(0, STORE, rising, 1'b1, rollover_word(entry, upper_half, entry.compare - 64'd1));
+    send_release(1, STORE, falling, 1'b1, rollover_word(entry, upper_half, entry.compare + 64'd1));
+    settle(200);
+
+    for (int i = 0; i < 2; i++) begin
+      rising_queues.push_back(send_wait(i, rising, 3'(GREATER + i), entry.size64, entry.compare));
+      falling_queues.push_back(send_wait(i + 2, falling, 3'(LESS + i), entry.size64, entry.compare));
+    end
+    settle(200);
+    step(60);
+    foreach (rising_queues[i]) begin
+      expect_parked(rising_queues[i], {label, ", before the release"});
+      expect_parked(falling_queues[i], {label, ", before the release"});
+    end
+
+    send_release(0, STORE, rising, 1'b1, rollover_word(entry, upper_half, entry.memory));
+    send_release(1, STORE, falling, 1'b1, rollover_word(entry, upper_half, entry.memory));
+    settle(300);
+    step(60);
+    expect_rollover(entry, rising_queues, 0, label);
+    expect_rollover(entry, falling_queues, 2, label);
+
+    send_release(0, STORE, rising, 1'b1, rollover_word(entry, upper_half, entry.compare + 64'd1));
+    send_release(1, STORE, falling, 1'b1, rollover_word(entry, upper_half, entry.compare - 64'd1));
+    settle(300);
+    foreach (rising_queues[i]) begin
+      expect_woken(rising_queues[i], {label, ", cleared"});
+      expect_woken(falling_queues[i], {label, ", cleared"});
+    end
+  endtask
+
+  // Each case runs on both halves, or for 64-bit waits with field bit 0
+  // clear and set, in a bank and bucket of its own
+  task automatic run_rollover_cases();
+    rollover_case_t entry;
+    int             serial;
+
+    for (int index = 0; index < ROLLOVER_CASES; index++) begin
+      entry = rollover_case(index);
+      for (int half = 0; half < 2; half++) begin
+        serial = 2 * index + half;
+        $display("CASE %s", rollover_label(entry, half != 0, "at the park and in the walk"));
+        rollover_park_case(entry, half != 0, serial % 8, 30 + serial, 8600 + 4 * serial);
+        rollover_walk_case(entry, half != 0, serial % 8, 30 + serial, 8602 + 4 * serial);
+      end
+    end
+  endtask
 
   // ==========================================================================
   // Run race
