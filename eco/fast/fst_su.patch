diff --git a/rtl/fst_meter_product.sv b/rtl/fst_meter_product.sv
index f57bb6e..9b9d14a 100644
--- a/rtl/fst_meter_product.sv
+++ b/rtl/fst_meter_product.sv
@@ -10,12 +10,14 @@ module fst_meter_product
   output logic [PRODUCT_W-1:0] carry
 );
 
-  // One row per rate bit, reduced three rows to two until two remain: 17,
-  // 12, 8, 6, 4, 3, 2. Every row is non-negative and the product stays below
-  // 2^53, so sum + carry is the exact product and neither part ever carries
-  // out of the top bit.
-  localparam int ROWS   = RATE_W;
-  localparam int LEVELS = 6;
+  // Radix-4 recoding of the rate: digit i, from -2 to 2, takes rate bits
+  // 2i + 1, 2i and 2i - 1. The top digit is never negative, so nine rows
+  // remain and the tree is four levels deep: 9, 6, 4, 3, 2. A negative row is
+  // the complement of its magnitude, and the one it lacks goes into the empty
+  // low bits of the next row. The rows add up to the product modulo 2^53, so
+  // sum + carry is the product or the product plus 2^53.
+  localparam int ROWS   = RATE_W / 2 + 1;
+  localparam int LEVELS = 4;
 
   function automatic int rows_at(input int level);
     int count;
@@ -24,11 +26,33 @@ module fst_meter_product
     return count;
   endfunction
 
+  // Digits
+  logic [2*ROWS:0]                 bits;
+  logic [ROWS-1:0]                 negative;
+  logic [ROWS-1:0]                 single;
+  logic [ROWS-1:0]                 double;
+  logic [ROWS-1:0][ELAPSED_W:0]    magnitude;
+
+  assign bits = (2*ROWS+1)'({rate, 1'b0});
+
+  for (genvar i = 0; i < ROWS; i++) begin : g_digit
+    logic [2:0] group;
+
+    assign group        = bits[2*i +: 3];
+    assign negative[i]  = group[2];
+    assign single[i]    = group[1] ^ group[0];
+    assign double[i]    = group == 3'b100 || group == 3'b011;
+    assign magnitude[i] = ({(ELAPSED_W+1){single[i]}} & (ELAPSED_W+1)'(elapsed)) |
+                          ({(ELAPSED_W+1){double[i]}} & {elapsed, 1'b0});
+  end
+
+  // Rows and carry-save tree
   logic [PRODUCT_W-1:0] tree [LEVELS+1][ROWS];
 
   always_comb begin
-    for (int i = 0; i < RATE_W; i++) begin
-      tree[0][i] = rate[i] ? PRODUCT_W'(elapsed) << i : '0;
+    for (int i = 0; i < ROWS; i++) begin
+      tree[0][i] = (PRODUCT_W'(magnitude[i]) ^ {PRODUCT_W{negative[i]}}) << (2 * i);
+      if (i > 0) tree[0][i][2*i-2] = negative[i-1];
     end
 
     for (int level = 1; level <= LEVELS; level++) begin
diff --git a/rtl/fst_su_update.sv b/rtl/fst_su_update.sv
index 79b1c83..0ea250a 100644
--- a/rtl/fst_su_update.sv
+++ b/rtl/fst_su_update.sv
@@ -30,10 +30,19 @@ module fst_su_update
   output logic                 flag
 );
 
-  // ADD
-  logic [COUNT_W-1:0] count;
+  // ADD, as carry select: the upper count bits are incremented beside the
+  // low add, which takes a 117-bit carry chain out of the update loop.
+  localparam int UPPER_W = COUNT_W - OPERAND_W;
 
-  assign count = word[COUNT_W-1:0] + COUNT_W'(operand);
+  logic [OPERAND_W:0]   count_low;
+  logic [UPPER_W-1:0]   count_upper;
+  logic [UPPER_W-1:0]   count_upper_next;
+  logic [COUNT_W-1:0]   count;
+
+  assign count_low        = {1'b0, word[OPERAND_W-1:0]} + {1'b0, operand};
+  assign count_upper      = word[COUNT_W-1:OPERAND_W];
+  assign count_upper_next = count_upper + 1'b1;
+  assign count            = {count_low[OPERAND_W] ? count_upper_next : count_upper, count_low[OPERAND_W-1:0]};
 
   // CAS
   logic [STATE_W-1:0] state;
@@ -43,11 +52,14 @@ module fst_su_update
   assign swap  = state == operand[2*STATE_W-1:STATE_W];
 
   // METER: the product arrives in carry-save form with the phase beside
-  // it. Their low ten bits add up to at most two carries into the credit. A
-  // credit of 2^26 or more fills any bucket, and below that the low 26 bits of
-  // each part add up exactly, so the bucket sum, its compares with the burst
-  // and the length, and the charge are each one multi-operand add; only muxes
-  // follow them. The burst's own compare and charge come from cycle 4.
+  // it. Their low ten bits add up to at most two carries into the credit.
+  // Sum + carry may exceed the product by 2^53, which leaves the 43-bit credit
+  // as it is. A credit of 2^26 or more fills any bucket. Below that the low 26
+  // bits of each part add up to the credit plus 2^26 times their carry out,
+  // which is taken off with the burst and the length. So the bucket sum, its
+  // compares with the burst and the length, and the charge are each one
+  // multi-operand add; only muxes follow them. The burst's own compare and
+  // charge come from cycle 4.
   localparam int WIDE_W = BUCKET_W + 3;
 
   logic [BUCKET_W-1:0]   tc;
@@ -63,6 +75,8 @@ module fst_su_update
   logic [BUCKET_W-1:0]   part_carry_c;
   logic [BUCKET_W-1:0]   part_sum_p;
   logic [BUCKET_W-1:0]   part_carry_p;
+  logic [1:0]            carry_out_c;
+  logic [1:0]            carry_out_p;
   logic                  fill_c;
   logic                  fill_p;
   logic [BUCKET_W-1:0]   sum_c;
@@ -106,17 +120,22 @@ module fst_su_update
   assign part_sum_p   = product_sum_p[RATE_SHIFT +: BUCKET_W];
   assign part_carry_p = product_carry_p[RATE_SHIFT +: BUCKET_W];
 
+  assign carry_out_c = 2'(((BUCKET_W+2)'(part_sum_c) + (BUCKET_W+2)'(part_carry_c) +
+                           (BUCKET_W+2)'(carry_in_c)) >> BUCKET_W);
+  assign carry_out_p = 2'(((BUCKET_W+2)'(part_sum_p) + (BUCKET_W+2)'(part_carry_p) +
+                           (BUCKET_W+2)'(carry_in_p)) >> BUCKET_W);
+
   assign sum_c = tc + part_sum_c + part_carry_c + BUCKET_W'(carry_in_c);
   assign sum_p = tp + part_sum_p + part_carry_p + BUCKET_W'(carry_in_p);
 
   assign excess_c = WIDE_W'(tc) + WIDE_W'(part_sum_c) + WIDE_W'(part_carry_c) +
-                    WIDE_W'(carry_in_c) - WIDE_W'(burst_c);
+                    WIDE_W'(carry_in_c) - WIDE_W'({carry_out_c, burst_c});
   assign excess_p = WIDE_W'(tp) + WIDE_W'(part_sum_p) + WIDE_W'(part_carry_p) +
-                    WIDE_W'(carry_in_p) - WIDE_W'(burst_p);
+                    WIDE_W'(carry_in_p) - WIDE_W'({carry_out_p, burst_p});
   assign remain_c = WIDE_W'(tc) + WIDE_W'(part_sum_c) + WIDE_W'(part_carry_c) +
-                    WIDE_W'(carry_in_c) - WIDE_W'(length);
+                    WIDE_W'(carry_in_c) - WIDE_W'({carry_out_c, BUCKET_W'(length)});
   assign remain_p = WIDE_W'(tp) + WIDE_W'(part_sum_p) + WIDE_W'(part_carry_p) +
-                    WIDE_W'(carry_in_p) - WIDE_W'(length);
+                    WIDE_W'(carry_in_p) - WIDE_W'({carry_out_p, BUCKET_W'(length)});
 
   assign cap_c = fill_c || !excess_c[WIDE_W-1];
   assign cap_p = fill_p || !excess_p[WIDE_W-1];
