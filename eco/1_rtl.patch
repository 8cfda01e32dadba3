--- a/rtl/pfl_acc_arb.sv
+++ b/rtl/pfl_acc_arb.sv
@@ -22,13 +22,15 @@
   output logic [1:0][7:0]  op_addr,
   output logic [1:0][16:0] op_pt,
   output logic [1:0][1:0]  op_count,
-  output logic [1:0]       inc_links_dropped
+  output logic [1:0]       inc_links_dropped,
+  output logic             inc_bank_conflicts
 );
 
   // queue entry: {pair, pt[16:0], addr[7:0]}, pair marks a count of 2
   localparam int ENTRY = 26;
 
   logic [1:0][1:0] bank_dropped;
+  logic [1:0]      bank_conflict;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
 
@@ -87,7 +89,8 @@
       end
     end
 
-    assign bank_dropped[bank] = dropped;
+    assign bank_dropped[bank]  = dropped;
+    assign bank_conflict[bank] = second_valid;
 
     // apply the oldest entry, else grant a neutral read
     assign apply       = (total != 5'd0);
@@ -142,12 +145,14 @@
 
   end
 
-  // dropped tracks
+  // dropped tracks and bank conflicts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      inc_links_dropped <= '0;
+      inc_links_dropped  <= '0;
+      inc_bank_conflicts <= 1'b0;
     end else begin
-      inc_links_dropped <= bank_dropped[0] + bank_dropped[1];
+      inc_links_dropped  <= bank_dropped[0] + bank_dropped[1];
+      inc_bank_conflicts <= |bank_conflict;
     end
   end
 
--- a/rtl/pfl_linker.sv
+++ b/rtl/pfl_linker.sv
@@ -146,6 +146,7 @@
   logic [1:0]             inc_trk_overflow;
   logic [1:0]             inc_clu_overflow;
   logic [1:0]             inc_links_dropped;
+  logic                   inc_bank_conflicts;
   logic [7:0]             inc_neutrals_dropped;
   logic [1:0]             inc_shared_clusters;
 
@@ -197,6 +198,7 @@
     .inc_trk_overflow       (inc_trk_overflow),
     .inc_clu_overflow       (inc_clu_overflow),
     .inc_links_dropped      (inc_links_dropped),
+    .inc_bank_conflicts     (inc_bank_conflicts),
     .inc_neutrals_dropped   (inc_neutrals_dropped),
     .inc_shared_clusters    (inc_shared_clusters)
   );
@@ -450,24 +452,25 @@
   logic [1:0]       cutoff;
 
   pfl_acc_arb u_acc_arb (
-    .clk               (clk),
-    .rst_n             (core_rst_n),
-    .test_mode         (test_mode),
-    .arr_valid         (arr_valid),
-    .arr_parity        (arr_parity),
-    .arr_link          (arr_link),
-    .arr_bin           (arr_bin),
-    .arr_slot          (arr_slot),
-    .arr_pt            (arr_pt),
-    .neu_req           (neu_req),
-    .neu_addr          (neu_addr),
-    .neu_grant         (neu_grant),
-    .op_valid          (op_valid),
-    .op_write          (op_write),
-    .op_addr           (op_addr),
-    .op_pt             (op_pt),
-    .op_count          (op_count),
-    .inc_links_dropped (inc_links_dropped)
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .test_mode          (test_mode),
+    .arr_valid          (arr_valid),
+    .arr_parity         (arr_parity),
+    .arr_link           (arr_link),
+    .arr_bin            (arr_bin),
+    .arr_slot           (arr_slot),
+    .arr_pt             (arr_pt),
+    .neu_req            (neu_req),
+    .neu_addr           (neu_addr),
+    .neu_grant          (neu_grant),
+    .op_valid           (op_valid),
+    .op_write           (op_write),
+    .op_addr            (op_addr),
+    .op_pt              (op_pt),
+    .op_count           (op_count),
+    .inc_links_dropped  (inc_links_dropped),
+    .inc_bank_conflicts (inc_bank_conflicts)
   );
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
--- a/rtl/pfl_pkg.sv
+++ b/rtl/pfl_pkg.sv
@@ -51,7 +51,7 @@
   localparam int CNT_CLU_BIN_OVERFLOW   = 4;
   localparam int CNT_LINKS_DROPPED      = 5;
   localparam int CNT_NEUTRALS_DROPPED   = 6;
-  localparam int CNT_RESERVED           = 7;
+  localparam int CNT_BANK_CONFLICTS     = 7;
   localparam int CNT_SHARED_CLUSTERS    = 8;
 
   // store write queues, entries per SRAM
--- a/rtl/pfl_regs.sv
+++ b/rtl/pfl_regs.sv
@@ -31,6 +31,7 @@
   input  logic [1:0]             inc_trk_overflow,
   input  logic [1:0]             inc_clu_overflow,
   input  logic [1:0]             inc_links_dropped,
+  input  logic                   inc_bank_conflicts,
   input  logic [7:0]             inc_neutrals_dropped,
   input  logic [1:0]             inc_shared_clusters
 );
@@ -345,6 +346,17 @@
   logic [COUNTERS-1:0][15:0] counter;
   logic                      clear;
   logic [2:0]                stray;
+  logic                      bank_conflict;
+
+  // The conflict flag crosses the core from the arbiter, so it is
+  // registered once more here before it reaches the incrementer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bank_conflict <= 1'b0;
+    end else begin
+      bank_conflict <= inc_bank_conflicts;
+    end
+  end
 
   assign stray = evt_items ? 3'd0
                : 3'(trk_valid[0]) + 3'(trk_valid[1]) + 3'(clu_valid[0]) + 3'(clu_valid[1]);
@@ -356,29 +368,25 @@
   assign increment[CNT_CLU_BIN_OVERFLOW]   = 8'(inc_clu_overflow);
   assign increment[CNT_LINKS_DROPPED]      = 8'(inc_links_dropped);
   assign increment[CNT_NEUTRALS_DROPPED]   = inc_neutrals_dropped;
-  assign increment[CNT_RESERVED]           = 8'd0;
+  assign increment[CNT_BANK_CONFLICTS]     = 8'(bank_conflict);
   assign increment[CNT_SHARED_CLUSTERS]    = 8'(inc_shared_clusters);
 
   assign clear = write && hit_clear && reg_wdata[0];
 
-  assign counter[CNT_RESERVED] = '0;
-
   for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
-    if (j != CNT_RESERVED) begin : g_live
-      logic [16:0] sum;
+    logic [16:0] sum;
 
-      assign sum = {1'b0, counter[j]} + 17'(increment[j]);
+    assign sum = {1'b0, counter[j]} + 17'(increment[j]);
 
-      always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-          counter[j] <= '0;
-        end else if (clear) begin
-          counter[j] <= '0;
-        end else if (sum[16]) begin
-          counter[j] <= 16'hFFFF;
-        end else begin
-          counter[j] <= sum[15:0];
-        end
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        counter[j] <= '0;
+      end else if (clear) begin
+        counter[j] <= '0;
+      end else if (sum[16]) begin
+        counter[j] <= 16'hFFFF;
+      end else begin
+        counter[j] <= sum[15:0];
       end
     end
   end
