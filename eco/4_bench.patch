--- a/tb/pfl_linker_tb.sv
+++ b/tb/pfl_linker_tb.sv
@@ -14,6 +14,7 @@
   localparam int  MAX_OPS         = 4096;
   localparam int  MAX_EVENTS      = 4096;
   localparam int  COUNTERS        = 9;
+  localparam int  MAX_OUTCOMES    = 64;
   localparam int  REPORT_LIMIT    = 8;
 
   localparam int  EVENT_INTERVAL  = 128;
@@ -36,6 +37,7 @@
   localparam int  OP_READ_ERROR   = 4;
   localparam int  OP_CORE_RESET   = 5;
   localparam int  OP_APB_RESET    = 6;
+  localparam int  OP_READ_RANGE   = 7;
 
   // registers
   localparam logic [11:0] REG_ID         = 12'h000;
@@ -122,7 +124,8 @@
   logic [263:0] stim_mem    [MAX_LINES];
   logic [131:0] expect_mem  [MAX_LINES];
   logic [79:0]  op_mem      [MAX_OPS];
-  logic [16:0]  counter_mem [COUNTERS];
+  logic [16:0]  counter_mem [COUNTERS * MAX_OUTCOMES];
+  int           outcomes;
   int           stim_lines;
   int           expect_lines;
   int           op_count;
@@ -461,7 +464,7 @@
     for (int i = 0; i < MAX_OPS; i++) begin
       op_mem[i] = '1;
     end
-    for (int i = 0; i < COUNTERS; i++) begin
+    for (int i = 0; i < COUNTERS * MAX_OUTCOMES; i++) begin
       counter_mem[i] = {1'b1, 16'd0};
     end
 
@@ -484,6 +487,10 @@
     while (op_count < MAX_OPS && op_mem[op_count] !== '1) begin
       op_count++;
     end
+    outcomes = 1;
+    while (outcomes < MAX_OUTCOMES && counter_mem[COUNTERS * outcomes][16] == 1'b0) begin
+      outcomes++;
+    end
 
     if (stim_lines == 0) begin
       report_error($sformatf("%s/stim.hex holds no lines", case_dir));
@@ -491,18 +498,18 @@
     if (expect_lines != stim_lines) begin
       report_error($sformatf("expect.hex has %0d lines, stim.hex %0d", expect_lines, stim_lines));
     end
-    for (int i = 0; i < COUNTERS; i++) begin
+    for (int i = 0; i < COUNTERS * outcomes; i++) begin
       if (counter_mem[i][16] !== 1'b0) begin
         report_error($sformatf("counters.hex has no line %0d", i));
       end
     end
     for (int i = 0; i < op_count; i++) begin
-      if (op_mem[i][55:52] < OP_WRITE || op_mem[i][55:52] > OP_APB_RESET) begin
+      if (op_mem[i][55:52] < OP_WRITE || op_mem[i][55:52] > OP_READ_RANGE) begin
         report_error($sformatf("apb.hex line %0d has kind %0d", i, op_mem[i][55:52]));
       end
     end
-    $display("case %s: %0d stim lines, %0d expect lines, %0d APB operations",
-             case_dir, stim_lines, expect_lines, op_count);
+    $display("case %s: %0d stim lines, %0d expect lines, %0d APB operations, %0d counter outcomes",
+             case_dir, stim_lines, expect_lines, op_count, outcomes);
   endtask
 
   // =========================================================================
@@ -525,7 +532,14 @@
     if (!done) begin
       return;
     end
-    if ((kind == OP_WRITE || kind == OP_READ) && error !== 1'b0) begin
+    if (kind == OP_READ_RANGE) begin
+      if (error !== 1'b0) begin
+        report_error($sformatf("apb.hex line %0d: read of 0x%03h gave pslverr", index, address));
+      end else if ($isunknown(rdata) || rdata < data[15:0] || rdata > data[31:16]) begin
+        report_error($sformatf("apb.hex line %0d: read of 0x%03h while counting gave 0x%08h, expected 0x%04h to 0x%04h",
+                               index, address, rdata, data[15:0], data[31:16]));
+      end
+    end else if ((kind == OP_WRITE || kind == OP_READ) && error !== 1'b0) begin
       report_error($sformatf("apb.hex line %0d: %s of 0x%03h gave pslverr", index,
                              access_name(kind == OP_WRITE), address));
     end else if ((kind == OP_WRITE_ERROR || kind == OP_READ_ERROR) && error !== 1'b1) begin
@@ -584,7 +598,7 @@
 
     for (int i = 0; i < op_count; i++) begin
       cycle = int'(op_mem[i][79:56]);
-      if (cycle == 0 || op_mem[i][55:52] > OP_READ_ERROR) begin
+      if (cycle == 0 || op_mem[i][55:52] == OP_CORE_RESET || op_mem[i][55:52] == OP_APB_RESET) begin
         continue;
       end
       if (pin_cycle > cycle) begin
@@ -666,15 +680,54 @@
     drive_idle();
   endtask
 
+  // A case with a racing clear lists one outcome for each cycle in which
+  // the clear may act, and one of them must hold for all nine counters.
   task automatic check_counters(input string what);
-    string names [COUNTERS];
+    string       names [COUNTERS];
+    logic [31:0] value [COUNTERS];
+    logic [31:0] expected;
+    logic        error;
+    int          waits;
+    bit          done;
+    int          matched;
 
     names = '{"EVENTS", "START_IGNORED", "STRAY_ITEMS", "TRK_BIN_OVERFLOW", "CLU_BIN_OVERFLOW",
-              "LINKS_DROPPED", "NEUTRALS_DROPPED", "CANDIDATES_DROPPED", "SHARED_CLUSTERS"};
+              "LINKS_DROPPED", "NEUTRALS_DROPPED", "BANK_CONFLICTS", "SHARED_CLUSTERS"};
     for (int j = 0; j < COUNTERS; j++) begin
       apb_slot();
-      apb_read(REG_COUNTER + 12'(4 * j), {16'd0, counter_mem[j][15:0]}, 1'b0,
-               $sformatf("%s counter %s", what, names[j]));
+      apb_transfer(1'b0, REG_COUNTER + 12'(4 * j), 32'd0, value[j], error, waits, done);
+      if (done && error !== 1'b0) begin
+        report_error($sformatf("%s counter %s: read of 0x%03h gave pslverr", what, names[j],
+                               REG_COUNTER + 12'(4 * j)));
+      end
+    end
+
+    matched = -1;
+    for (int k = 0; k < outcomes && matched < 0; k++) begin
+      bit same;
+
+      same = 1'b1;
+      for (int j = 0; j < COUNTERS; j++) begin
+        if (value[j] !== {16'd0, counter_mem[COUNTERS * k + j][15:0]}) begin
+          same = 1'b0;
+        end
+      end
+      if (same) begin
+        matched = k;
+      end
+    end
+
+    if (matched < 0) begin
+      for (int j = 0; j < COUNTERS; j++) begin
+        expected = {16'd0, counter_mem[j][15:0]};
+        if (value[j] !== expected) begin
+          report_error($sformatf("%s counter %s: read of 0x%03h gave 0x%08h, expected 0x%08h%s", what, names[j],
+                                 REG_COUNTER + 12'(4 * j), value[j], expected,
+                                 outcomes > 1 ? $sformatf(" (first of %0d outcomes, none match)", outcomes) : ""));
+        end
+      end
+    end else if (outcomes > 1) begin
+      $display("%s counters: outcome %0d of %0d", what, matched, outcomes);
     end
   endtask
 
@@ -838,6 +891,7 @@
     end
 
     // Counters restart from the reset
+    outcomes = 1;
     for (int j = 0; j < COUNTERS; j++) begin
       counter_mem[j] = {1'b0, j == 0 ? 16'd1 : 16'd0};
     end
@@ -1126,7 +1180,7 @@
 
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {"build/eco1/src/tests/cases/", test_name};
     void'($value$plusargs("case=%s", case_dir));
     load_case();
     loaded = 1'b1;
--- a/design.json
+++ b/design.json
@@ -44,6 +44,7 @@
       "+test=config",
       "+test=resets",
       "+test=limits",
+      "+test=conflicts",
       "+test=random1",
       "+test=random2"
     ]
--- /dev/null
+++ b/tb/pfl_regs_eco1_tb.sv
@@ -0,0 +1,283 @@
+// ===========================================================================
+// pfl_regs_eco1_tb.sv : unit bench of the bank-conflict counter
+// ===========================================================================
+
+`timescale 1ns / 1ps
+
+module pfl_regs_eco1_tb;
+
+  import pfl_pkg::*;
+
+  // =========================================================================
+  // Constants
+  // =========================================================================
+
+  localparam real CLK_PERIOD     = 6.451;
+  localparam real DRIVE          = 1.0;
+  localparam real SAMPLE         = 2.0;
+  localparam int  REPORT_LIMIT   = 16;
+  localparam int  HOLD_CYCLES    = 300;
+
+  localparam logic [11:0] REG_CLEAR     = 12'h008;
+  localparam logic [11:0] REG_COUNTER   = 12'h100;
+  localparam logic [11:0] REG_CONFLICTS = REG_COUNTER + 12'(4 * CNT_BANK_CONFLICTS);
+
+  // =========================================================================
+  // Design
+  // =========================================================================
+
+  logic                   clk                = 1'b0;
+  logic                   rst_n              = 1'b0;
+  logic                   reg_access         = 1'b0;
+  logic                   reg_write          = 1'b0;
+  logic [11:0]            reg_addr           = REG_CONFLICTS;
+  logic [23:0]            reg_wdata          = '0;
+  logic                   inc_bank_conflicts = 1'b0;
+  logic [31:0]            reg_rdata;
+  logic                   reg_error;
+  logic                   accept;
+  logic                   accept_parity;
+  logic                   evt_items;
+  logic [EDGES-1:0][10:0] cfg_edges;
+  logic [10:0]            cfg_win_eta;
+  logic [10:0]            cfg_win_phi;
+  logic [23:0]            cfg_dr2_max;
+  logic [3:0]             cfg_qual_min;
+  logic [1:0][15:0]       cfg_neu_et_min;
+
+  pfl_regs dut (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .test_mode            (1'b0),
+    .trk_start            (1'b0),
+    .clu_start            (1'b0),
+    .trk_valid            (2'b00),
+    .clu_valid            (2'b00),
+    .accept               (accept),
+    .accept_parity        (accept_parity),
+    .evt_items            (evt_items),
+    .reg_access           (reg_access),
+    .reg_write            (reg_write),
+    .reg_addr             (reg_addr),
+    .reg_wdata            (reg_wdata),
+    .reg_rdata            (reg_rdata),
+    .reg_error            (reg_error),
+    .cfg_edges            (cfg_edges),
+    .link_parity          (1'b0),
+    .cfg_win_eta          (cfg_win_eta),
+    .cfg_win_phi          (cfg_win_phi),
+    .cfg_dr2_max          (cfg_dr2_max),
+    .cfg_qual_min         (cfg_qual_min),
+    .cfg_neu_et_min       (cfg_neu_et_min),
+    .inc_trk_overflow     (2'b00),
+    .inc_clu_overflow     (2'b00),
+    .inc_links_dropped    (2'b00),
+    .inc_bank_conflicts   (inc_bank_conflicts),
+    .inc_neutrals_dropped (8'd0),
+    .inc_shared_clusters  (2'b00)
+  );
+
+  always begin
+    #(CLK_PERIOD / 2.0);
+    clk = ~clk;
+  end
+
+  // =========================================================================
+  // Checks
+  // =========================================================================
+
+  int errors = 0;
+  int checks = 0;
+
+  // Inputs change DRIVE ns after a rising edge, and the counter is read
+  // SAMPLE ns after it, through the combinational read data.
+  task automatic edges(input int count);
+    repeat (count) @(posedge clk);
+    #(DRIVE);
+  endtask
+
+  task automatic expect_count(input logic [15:0] value, input string what);
+    logic [11:0] held;
+
+    held     = reg_addr;
+    reg_addr = REG_CONFLICTS;
+    #(SAMPLE - DRIVE);
+    checks++;
+    if (reg_rdata !== {16'd0, value}) begin
+      errors++;
+      if (errors <= REPORT_LIMIT) begin
+        $display("ERROR  %.1f ns: %s: BANK_CONFLICTS 0x%08h, expected 0x%04h", $realtime, what, reg_rdata, value);
+      end
+    end
+    reg_addr = held;
+  endtask
+
+  // one clk cycle of a COUNTER_CLEAR write, taken at the next rising edge
+  task automatic clear_pulse();
+    reg_access = 1'b1;
+    reg_write  = 1'b1;
+    reg_addr   = REG_CLEAR;
+    reg_wdata  = 24'd1;
+    edges(1);
+    reg_access = 1'b0;
+    reg_write  = 1'b0;
+    reg_addr   = REG_CONFLICTS;
+    reg_wdata  = 24'd0;
+  endtask
+
+  // =========================================================================
+  // Sequence
+  // =========================================================================
+
+  initial begin
+    #(CLK_PERIOD * 200000.0);
+    $display("ERROR  watchdog: no verdict");
+    $display("REGS BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    edges(4);
+    rst_n = 1'b1;
+    edges(2);
+
+    // after reset
+    expect_count(16'd0, "after reset");
+
+    // The flag is registered in the arbiter and again in pfl_regs, so a
+    // flag taken at one edge is counted at the second edge after it.
+    inc_bank_conflicts = 1'b1;
+    edges(1);
+    inc_bank_conflicts = 1'b0;
+    expect_count(16'd0, "one edge after a single flag");
+    edges(1);
+    expect_count(16'd1, "two edges after a single flag");
+    edges(4);
+    expect_count(16'd1, "single flag counted once");
+
+    // counting by one
+    inc_bank_conflicts = 1'b1;
+    edges(1000);
+    expect_count(16'd1000, "1,000 flags, one edge not yet counted");
+    edges(1);
+    expect_count(16'd1001, "1,000 flags");
+
+    // COUNTER_CLEAR in a counting cycle loses that cycle's count
+    clear_pulse();
+    expect_count(16'd0, "clear in a counting cycle");
+    edges(1);
+    expect_count(16'd1, "first count after the clear");
+    edges(9);
+    expect_count(16'd10, "counting after the clear");
+
+    // A flag taken with the clear lands after it and is counted. One
+    // taken a cycle earlier lands with the clear and is lost.
+    inc_bank_conflicts = 1'b0;
+    edges(3);
+    inc_bank_conflicts = 1'b1;
+    clear_pulse();
+    inc_bank_conflicts = 1'b0;
+    expect_count(16'd0, "clear taken with a flag");
+    edges(1);
+    expect_count(16'd1, "flag taken with the clear, counted after it");
+    inc_bank_conflicts = 1'b1;
+    edges(1);
+    inc_bank_conflicts = 1'b0;
+    clear_pulse();
+    expect_count(16'd0, "clear in the cycle that counts a single flag");
+    edges(3);
+    expect_count(16'd0, "single flag lost to the clear");
+
+    // Saturation is checked here, not at the top level. There it needs
+    // 65,535 conflict cycles, at most 64 in an event, so over 1,024 events
+    // and 131,000 pin cycles: about 13 MB of case files a run, twice the
+    // testbench's 65,536-line limit, in every gate-level and mutant run.
+    inc_bank_conflicts = 1'b1;
+    clear_pulse();
+    edges(16'hFFFD);
+    expect_count(16'hFFFD, "65,533 counts after a clear");
+    edges(1);
+    expect_count(16'hFFFE, "65,534 counts");
+    edges(1);
+    expect_count(16'hFFFF, "65,535 counts");
+    for (int k = 0; k < HOLD_CYCLES; k++) begin
+      edges(1);
+      expect_count(16'hFFFF, $sformatf("held at 0xFFFF, %0d counts past it", k + 1));
+    end
+    inc_bank_conflicts = 1'b0;
+    edges(4);
+    expect_count(16'hFFFF, "held at 0xFFFF with no flag");
+
+    // clear while held and counting
+    inc_bank_conflicts = 1'b1;
+    edges(2);
+    clear_pulse();
+    expect_count(16'd0, "clear of a saturated counter in a counting cycle");
+    edges(1);
+    expect_count(16'd1, "counting again after a saturated clear");
+
+    // read-only
+    reg_access = 1'b1;
+    reg_write  = 1'b1;
+    reg_addr   = REG_CONFLICTS;
+    reg_wdata  = 24'h000000;
+    #(SAMPLE - DRIVE);
+    checks++;
+    if (reg_error !== 1'b1) begin
+      errors++;
+      $display("ERROR  %.1f ns: write to BANK_CONFLICTS gave no error", $realtime);
+    end
+    edges(1);
+    reg_access = 1'b0;
+    reg_write  = 1'b0;
+    expect_count(16'd2, "write to the read-only counter has no effect");
+
+    // A short reset between two edges clears the counter and the flag
+    // register, which then holds no count for after the release.
+    edges(20);
+    inc_bank_conflicts = 1'b0;
+    #(CLK_PERIOD / 4.0);
+    rst_n = 1'b0;
+    #(CLK_PERIOD / 4.0);
+    rst_n = 1'b1;
+    expect_count(16'd0, "short reset between edges");
+    edges(4);
+    expect_count(16'd0, "no count left in the flag register after a short reset");
+
+    // long reset while counting, then counting from the release
+    inc_bank_conflicts = 1'b1;
+    edges(5);
+    rst_n = 1'b0;
+    edges(1);
+    expect_count(16'd0, "in reset while flagged");
+    edges(4);
+    rst_n = 1'b1;
+    edges(1);
+    expect_count(16'd0, "first edge after the release");
+    edges(1);
+    expect_count(16'd1, "second edge after the release");
+
+    // the other counters never count
+    inc_bank_conflicts = 1'b0;
+    edges(2);
+    for (int j = 0; j < COUNTERS; j++) begin
+      reg_addr = REG_COUNTER + 12'(4 * j);
+      #(0.1);
+      checks++;
+      if (j != CNT_BANK_CONFLICTS && reg_rdata !== 32'd0) begin
+        errors++;
+        $display("ERROR  %.1f ns: counter %0d reads 0x%08h, expected 0", $realtime, j, reg_rdata);
+      end
+    end
+
+    $display("summary: %0d checks, %0d errors", checks, errors);
+    if (errors == 0) begin
+      $display("REGS BENCH PASS");
+    end else begin
+      $display("REGS BENCH FAIL");
+      $error("bank-conflict counter checks failed");
+    end
+    $finish;
+  end
+
+endmodule
