--- a/rtl/fst_pkg.sv
+++ b/rtl/fst_pkg.sv
@@ -76,10 +76,12 @@
   localparam logic [CFG_ADDR_W-1:0] SU_CFG_ERD_KIND = 8'h08;
   localparam logic [CFG_ADDR_W-1:0] SU_CFG_TIME_LO  = 8'h0C;
   localparam logic [CFG_ADDR_W-1:0] SU_CFG_TIME_HI  = 8'h0D;
+  localparam logic [CFG_ADDR_W-1:0] SU_CFG_INJECT   = 8'h10;
   localparam logic [CFG_ADDR_W-1:0] SU_CFG_PROFILE  = 8'h40;
 
   // STU register window, word addresses
   localparam logic [CFG_ADDR_W-1:0] STU_CFG_RSTVAL   = 8'h00;
+  localparam logic [CFG_ADDR_W-1:0] STU_CFG_INJECT   = 8'h04;
   localparam logic [CFG_ADDR_W-1:0] STU_CFG_ERD_DATA = 8'h20;
   localparam logic [CFG_ADDR_W-1:0] STU_CFG_ERD_KIND = 8'h24;
 
--- a/rtl/fst_regs.sv
+++ b/rtl/fst_regs.sv
@@ -227,6 +227,19 @@
       end
     end
 
+    // Error injection, in the partition of the table
+    if (word[9:6] == 4'b0001 && 32'(word[5:3]) < TABLES && word[2:0] == 3'd4) begin
+      mapped     = 1'b1;
+      cfg_access = 1'b1;
+      if (word[5]) begin
+        cfg_target[4] = 1'b1;
+        cfg_word      = STU_CFG_INJECT | CFG_ADDR_W'({word[4:3], 3'd0});
+      end else begin
+        cfg_target[{1'b0, word[4:3]}] = 1'b1;
+        cfg_word                      = SU_CFG_INJECT;
+      end
+    end
+
     // Reset values
     if (word[9:5] == 5'b00100 && 32'(word[4:2]) < TABLES) begin
       mapped     = 1'b1;
--- a/rtl/fst_secded_dec.sv
+++ b/rtl/fst_secded_dec.sv
@@ -3,7 +3,9 @@
 // ----------------------------------------------------------------------------
 module fst_secded_dec
   import fst_pkg::*;
-(
+#(
+  parameter int RESERVED_W = 0
+) (
   input  logic [WORD_W-1:0] word,
   output logic [DATA_W-1:0] data,
   output error_kind_t       error
@@ -38,10 +40,17 @@
     poison_match = ~many_set[0];
   end
 
-  // Correction; syndrome 0 with odd parity names check bit 7, outside the data
+  // Correction; syndrome 0 with odd parity names check bit 7, outside the data.
+  // Reserved bits read as zero from every word with odd parity, so that a
+  // correction never sets them. Such a word is corrected or a poison hit, and
+  // a poison hit's data is not used.
   always_comb begin
     for (int i = 0; i < DATA_W; i++) begin
-      data[i] = word[i] ^ (parity & (syndrome == DATA_POSITION[i]));
+      if (i >= DATA_W - RESERVED_W) begin
+        data[i] = word[i] & ~parity;
+      end else begin
+        data[i] = word[i] ^ (parity & (syndrome == DATA_POSITION[i]));
+      end
     end
   end
 
--- a/rtl/fst_secded_enc.sv
+++ b/rtl/fst_secded_enc.sv
@@ -5,13 +5,15 @@
   import fst_pkg::*;
 (
   input  logic [DATA_W-1:0]  data,
+  input  logic [CHECK_W-1:0] flip,
   output logic [CHECK_W-1:0] check
 );
 
   // Check bit 7 is taken from the data alone, so all eight trees are equally shallow
+  // The flip bit is each tree's 64th leaf, after its 63 data bits, and adds no level
   always_comb begin
     for (int j = 0; j < CHECK_W; j++) begin
-      check[j] = ^(data & CHECK_MASK[j]);
+      check[j] = ^{data & CHECK_MASK[j], flip[j]};
     end
   end
 
--- a/rtl/fst_stu.sv
+++ b/rtl/fst_stu.sv
@@ -146,6 +146,36 @@
     end
   end
 
+  // Error injection, one register a lane beside its reset value words. A
+  // register write wins over a take in the same cycle.
+  logic [LANES-1:0]              inject_enable;
+  logic [LANES-1:0][CHECK_W-1:0] inject_flip;
+  logic [LANES-1:0]              inject_taken;
+
+  for (genvar l = 0; l < LANES; l++) begin : g_inject
+    logic               inject_write;
+    logic               inject_enable_q;
+    logic [CHECK_W-1:0] inject_flip_q;
+
+    assign inject_write = cfg_write_enable &&
+                          cfg_addr_q == STU_CFG_INJECT + CFG_ADDR_W'(8 * l);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n_q) begin
+        inject_enable_q <= 1'b0;
+        inject_flip_q   <= '0;
+      end else if (inject_write) begin
+        inject_enable_q <= cfg_wdata_q[31];
+        inject_flip_q   <= cfg_wdata_q[CHECK_W-1:0];
+      end else if (inject_taken[l]) begin
+        inject_enable_q <= 1'b0;
+      end
+    end
+
+    assign inject_enable[l] = inject_enable_q;
+    assign inject_flip[l]   = inject_flip_q;
+  end
+
   // Entry-read holding registers, loaded by the lane that the read selects
   logic [LANES-1:0]              lane_read;
   logic [LANES-1:0][DATA_W-1:0]  lane_read_data;
@@ -205,8 +235,21 @@
     end
   end
 
+  // Injection registers join the read data beside the mux, which stays as it
+  // was, and their term is kept as its own net for a layout ECO
+  (* keep *) logic [CFG_DATA_W-1:0] inject_read;
+
+  always_comb begin
+    inject_read = '0;
+    for (int l = 0; l < LANES; l++) begin
+      if (cfg_sel_q && !cfg_write_q && cfg_addr_q == STU_CFG_INJECT + CFG_ADDR_W'(8 * l)) begin
+        inject_read = {inject_enable[l], 23'd0, inject_flip[l]};
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
-    cfg_rdata_q <= (cfg_sel_q & ~cfg_write_q) ? cfg_read : '0;
+    cfg_rdata_q <= (cfg_sel_q & ~cfg_write_q) ? cfg_read | inject_read : '0;
   end
 
   assign cfg_rdata = cfg_rdata_q;
@@ -273,7 +316,10 @@
       .write_index      (lane_write_index[l]),
       .write_data       (write_data),
       .write_poison     (write_poison),
-      .write_error      (lane_write_error[l])
+      .write_error      (lane_write_error[l]),
+      .inject_enable    (inject_enable[l]),
+      .inject_flip      (inject_flip[l]),
+      .inject_taken     (inject_taken[l])
     );
 
     fst_lane_update u_update (
--- a/rtl/fst_su.sv
+++ b/rtl/fst_su.sv
@@ -148,10 +148,15 @@
   logic [DATA_W-1:0]      write_data;
   logic                   write_poison;
   error_kind_t            write_error;
+  logic                   inject_enable;
+  logic [CHECK_W-1:0]     inject_flip;
+  logic                   inject_taken;
 
   // The selected word itself is not needed: the refill chooses among the candidates
   /* verilator lint_off PINCONNECTEMPTY */
-  fst_table u_table (
+  fst_table #(
+    .RESERVED_W (DATA_W - RESERVED_LSB)
+  ) u_table (
     .clk              (clk),
     .rst_n            (rst_n_q),
     .scan_en          (scan_en),
@@ -173,7 +178,10 @@
     .write_index      (write_index),
     .write_data       (write_data),
     .write_poison     (write_poison),
-    .write_error      (write_error)
+    .write_error      (write_error),
+    .inject_enable    (inject_enable),
+    .inject_flip      (inject_flip),
+    .inject_taken     (inject_taken)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -333,23 +341,26 @@
   logic [CFG_DATA_W-1:0] cfg_rdata_q;
 
   fst_su_cfg u_cfg (
-    .clk         (clk),
-    .rst_n       (rst_n_q),
-    .scan_en     (scan_en),
-    .cfg_sel     (cfg_sel_q),
-    .cfg_write   (cfg_write_q),
-    .cfg_addr    (cfg_addr_q),
-    .cfg_wdata   (cfg_wdata_q),
-    .cfg_rdata   (cfg_rdata_next),
-    .hold_load   (write_kind == SLOT_READ),
-    .hold_data   (write_poison ? POISON_WORD[DATA_W-1:0] : write_data),
-    .hold_error  (write_error),
-    .reset_value (reset_value),
-    .now         (now),
-    .cir         (cir),
-    .pir         (pir),
-    .cbs         (cbs),
-    .pbs         (pbs)
+    .clk           (clk),
+    .rst_n         (rst_n_q),
+    .scan_en       (scan_en),
+    .cfg_sel       (cfg_sel_q),
+    .cfg_write     (cfg_write_q),
+    .cfg_addr      (cfg_addr_q),
+    .cfg_wdata     (cfg_wdata_q),
+    .cfg_rdata     (cfg_rdata_next),
+    .hold_load     (write_kind == SLOT_READ),
+    .hold_data     (write_poison ? POISON_WORD[DATA_W-1:0] : write_data),
+    .hold_error    (write_error),
+    .reset_value   (reset_value),
+    .now           (now),
+    .cir           (cir),
+    .pir           (pir),
+    .cbs           (cbs),
+    .pbs           (pbs),
+    .inject_taken  (inject_taken),
+    .inject_enable (inject_enable),
+    .inject_flip   (inject_flip)
   );
 
   always_ff @(posedge clk) begin
--- a/rtl/fst_su_cfg.sv
+++ b/rtl/fst_su_cfg.sv
@@ -26,7 +26,12 @@
   output logic [PROFILES-1:0][RATE_W-1:0]     cir,
   output logic [PROFILES-1:0][RATE_W-1:0]     pir,
   output logic [PROFILES-1:0][BUCKET_W-1:0]   cbs,
-  output logic [PROFILES-1:0][BUCKET_W-1:0]   pbs
+  output logic [PROFILES-1:0][BUCKET_W-1:0]   pbs,
+
+  // Error injection of the table, cycle 6
+  input  logic                                inject_taken,
+  output logic                                inject_enable,
+  output logic [CHECK_W-1:0]                  inject_flip
 );
 
   localparam int HIGH_W = STAMP_W - CFG_DATA_W;
@@ -135,6 +140,31 @@
   assign now = count_q;
 
   // --------------------------------------------------------------------------
+  // Error injection
+  // --------------------------------------------------------------------------
+  logic               inject_enable_q;
+  logic [CHECK_W-1:0] inject_flip_q;
+  logic               load_inject;
+
+  assign load_inject = write && cfg_addr == SU_CFG_INJECT;
+
+  // A register write wins over a take in the same cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inject_enable_q <= 1'b0;
+      inject_flip_q   <= '0;
+    end else if (load_inject) begin
+      inject_enable_q <= cfg_wdata[31];
+      inject_flip_q   <= cfg_wdata[CHECK_W-1:0];
+    end else if (inject_taken) begin
+      inject_enable_q <= 1'b0;
+    end
+  end
+
+  assign inject_enable = inject_enable_q;
+  assign inject_flip   = inject_flip_q;
+
+  // --------------------------------------------------------------------------
   // Entry read holding registers
   // --------------------------------------------------------------------------
   logic              hold_gclk;
@@ -161,25 +191,33 @@
   // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
+  logic [CFG_DATA_W-1:0] window_rdata;
+  (* keep *) logic [CFG_DATA_W-1:0] inject_rdata;
+
+  // The injection register joins the read data beside the mux, which stays as
+  // it was, and its term is kept as its own net for a layout ECO
+  assign inject_rdata = (rst_n && read && cfg_addr == SU_CFG_INJECT) ? {inject_enable_q, 23'd0, inject_flip_q} : '0;
+  assign cfg_rdata    = window_rdata | inject_rdata;
+
   always_comb begin
-    cfg_rdata = '0;
+    window_rdata = '0;
     if (read) begin
       if (cfg_addr[7:6] == SU_CFG_PROFILE[7:6]) begin
-        cfg_rdata = profile_word[cfg_addr[5:2]][cfg_addr[1:0]];
+        window_rdata = profile_word[cfg_addr[5:2]][cfg_addr[1:0]];
       end else begin
         case (cfg_addr)
-          SU_CFG_RSTVAL + 8'd0:   cfg_rdata = rstval_word[0];
-          SU_CFG_RSTVAL + 8'd1:   cfg_rdata = rstval_word[1];
-          SU_CFG_RSTVAL + 8'd2:   cfg_rdata = rstval_word[2];
-          SU_CFG_RSTVAL + 8'd3:   cfg_rdata = rstval_word[3];
-          SU_CFG_ERD_DATA + 8'd0: cfg_rdata = hold_data_q[31:0];
-          SU_CFG_ERD_DATA + 8'd1: cfg_rdata = hold_data_q[63:32];
-          SU_CFG_ERD_DATA + 8'd2: cfg_rdata = hold_data_q[95:64];
-          SU_CFG_ERD_DATA + 8'd3: cfg_rdata = CFG_DATA_W'(hold_data_q[DATA_W-1:96]);
-          SU_CFG_ERD_KIND:        cfg_rdata = CFG_DATA_W'(hold_error_q);
-          SU_CFG_TIME_LO:         cfg_rdata = count_q[CFG_DATA_W-1:0];
-          SU_CFG_TIME_HI:         cfg_rdata = CFG_DATA_W'(kept_high_q);
-          default:                cfg_rdata = '0;
+          SU_CFG_RSTVAL + 8'd0:   window_rdata = rstval_word[0];
+          SU_CFG_RSTVAL + 8'd1:   window_rdata = rstval_word[1];
+          SU_CFG_RSTVAL + 8'd2:   window_rdata = rstval_word[2];
+          SU_CFG_RSTVAL + 8'd3:   window_rdata = rstval_word[3];
+          SU_CFG_ERD_DATA + 8'd0: window_rdata = hold_data_q[31:0];
+          SU_CFG_ERD_DATA + 8'd1: window_rdata = hold_data_q[63:32];
+          SU_CFG_ERD_DATA + 8'd2: window_rdata = hold_data_q[95:64];
+          SU_CFG_ERD_DATA + 8'd3: window_rdata = CFG_DATA_W'(hold_data_q[DATA_W-1:96]);
+          SU_CFG_ERD_KIND:        window_rdata = CFG_DATA_W'(hold_error_q);
+          SU_CFG_TIME_LO:         window_rdata = count_q[CFG_DATA_W-1:0];
+          SU_CFG_TIME_HI:         window_rdata = CFG_DATA_W'(kept_high_q);
+          default:                window_rdata = '0;
         endcase
       end
     end
--- a/rtl/fst_table.sv
+++ b/rtl/fst_table.sv
@@ -3,7 +3,9 @@
 // ----------------------------------------------------------------------------
 module fst_table
   import fst_pkg::*;
-(
+#(
+  parameter int RESERVED_W = 0
+) (
   input  logic                     clk,
   input  logic                     rst_n,
   input  logic                     scan_en,
@@ -33,11 +35,17 @@
   output logic [INDEX_W-1:0]       write_index,
   output logic [DATA_W-1:0]        write_data,
   output logic                     write_poison,
-  output error_kind_t              write_error
+  output error_kind_t              write_error,
+
+  // Error injection, cycle 6
+  input  logic                     inject_enable,
+  input  logic [CHECK_W-1:0]       inject_flip,
+  output logic                     inject_taken
 );
 
   localparam int BANKS = 4;
 
+  // Reserved data bits read as zero, also after a correction
   // Stage registers, named by the cycle in which they are used
   slot_kind_t         kind_3_q;
   slot_kind_t         kind_4_q;
@@ -183,7 +191,9 @@
     end
   end
 
-  fst_secded_dec u_decode (
+  fst_secded_dec #(
+    .RESERVED_W (RESERVED_W)
+  ) u_decode (
     .word  (read_word),
     .data  (decoded_data),
     .error (decoded_error)
@@ -345,8 +355,18 @@
 
   logic [CHECK_W-1:0] write_check;
 
+  // The FLIP term is kept as its own net, so that a layout ECO can add it to
+  // each check-bit tree as one leaf
+  (* keep *) logic [CHECK_W-1:0] inject_term;
+
+  assign inject_term = inject_flip & {CHECK_W{inject_taken}};
+
+  // Only the write stage of an entry-reset write takes the flip
+  assign inject_taken = kind_6_q == SLOT_RESET && inject_enable;
+
   fst_secded_enc u_encode (
     .data  (result_data_q),
+    .flip  (inject_term),
     .check (write_check)
   );
 
