--- a/rtl/sfe_bank_compare.sv
+++ b/rtl/sfe_bank_compare.sv
@@ -18,7 +18,11 @@
   logic        low_greater;
   logic        high_equal;
   logic        high_greater;
+  logic        low_below;
+  logic        high_below;
+  logic        top_differs;
   logic        equal;
+  logic        unsigned_greater;
   logic        greater;
 
   // Halves
@@ -33,14 +37,34 @@
 
   always_comb begin
     if (size) begin
-      equal   = high_equal && low_equal;
-      greater = high_greater || (high_equal && low_greater);
+      equal            = high_equal && low_equal;
+      unsigned_greater = high_greater || (high_equal && low_greater);
     end else if (upper_half) begin
-      equal   = high_equal;
-      greater = high_greater;
+      equal            = high_equal;
+      unsigned_greater = high_greater;
     end else begin
-      equal   = low_equal;
-      greater = low_greater;
+      equal            = low_equal;
+      unsigned_greater = low_greater;
+    end
+  end
+
+  // Wrapped order of 32-bit words
+  // A 32-bit word is ahead of the compare value when their difference modulo
+  // 2^32 lies below 2^31, so that fence counters keep their order across
+  // rollover. Where the top bits agree this is the unsigned order. Where they
+  // differ, the difference crosses 2^31 and the low 31 bits decide the other
+  // way round, and a difference of exactly 2^31 counts as behind.
+  assign low_below   = memory_value[30:0] < compare_value[30:0];
+  assign high_below  = memory_value[62:32] < upper_operand[30:0];
+  assign top_differs = upper_half ? memory_value[63] ^ upper_operand[31] : memory_value[31] ^ compare_value[31];
+
+  always_comb begin
+    if (size || !top_differs) begin
+      greater = unsigned_greater;
+    end else if (upper_half) begin
+      greater = high_below;
+    end else begin
+      greater = low_below;
     end
   end
 
