// ===========================================================================
// pfl_regs_tb.sv : unit bench of the bank-conflict counter
// ===========================================================================

`timescale 1ns / 1ps

module pfl_regs_tb;

  import pfl_pkg::*;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CLK_PERIOD     = 6.451;
  localparam real DRIVE          = 1.0;
  localparam real SAMPLE         = 2.0;
  localparam int  REPORT_LIMIT   = 16;
  localparam int  HOLD_CYCLES    = 300;

  localparam logic [11:0] REG_CLEAR     = 12'h008;
  localparam logic [11:0] REG_COUNTER   = 12'h100;
  localparam logic [11:0] REG_CONFLICTS = REG_COUNTER + 12'(4 * CNT_BANK_CONFLICTS);

  // =========================================================================
  // Design
  // =========================================================================

  logic                   clk                = 1'b0;
  logic                   rst_n              = 1'b0;
  logic                   reg_access         = 1'b0;
  logic                   reg_write          = 1'b0;
  logic [11:0]            reg_addr           = REG_CONFLICTS;
  logic [23:0]            reg_wdata          = '0;
  logic                   inc_bank_conflicts = 1'b0;
  logic [31:0]            reg_rdata;
  logic                   reg_error;
  logic                   accept;
  logic                   accept_parity;
  logic                   evt_items;
  logic [EDGES-1:0][10:0] cfg_edges;
  logic [10:0]            cfg_win_eta;
  logic [10:0]            cfg_win_phi;
  logic [23:0]            cfg_dr2_max;
  logic [3:0]             cfg_qual_min;
  logic [1:0][15:0]       cfg_neu_et_min;

  pfl_regs dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .trk_start            (1'b0),
    .clu_start            (1'b0),
    .trk_valid            (2'b00),
    .clu_valid            (2'b00),
    .accept               (accept),
    .accept_parity        (accept_parity),
    .evt_items            (evt_items),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .cfg_edges            (cfg_edges),
    .link_parity          (1'b0),
    .cfg_win_eta          (cfg_win_eta),
    .cfg_win_phi          (cfg_win_phi),
    .cfg_dr2_max          (cfg_dr2_max),
    .cfg_qual_min         (cfg_qual_min),
    .cfg_neu_et_min       (cfg_neu_et_min),
    .inc_trk_overflow     (2'b00),
    .inc_clu_overflow     (2'b00),
    .inc_links_dropped    (2'b00),
    .inc_bank_conflicts   (inc_bank_conflicts),
    .inc_neutrals_dropped (8'd0),
    .inc_shared_clusters  (2'b00)
  );

  always begin
    #(CLK_PERIOD / 2.0);
    clk = ~clk;
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int errors = 0;
  int checks = 0;

  // Inputs change DRIVE ns after a rising edge, and the counter is read
  // SAMPLE ns after it, through the combinational read data.
  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic expect_count(input logic [15:0] value, input string what);
    logic [11:0] held;

    held     = reg_addr;
    reg_addr = REG_CONFLICTS;
    #(SAMPLE - DRIVE);
    checks++;
    if (reg_rdata !== {16'd0, value}) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR  %.1f ns: %s: BANK_CONFLICTS 0x%08h, expected 0x%04h", $realtime, what, reg_rdata, value);
      end
    end
    reg_addr = held;
  endtask

  // one clk cycle of a COUNTER_CLEAR write, taken at the next rising edge
  task automatic clear_pulse();
    reg_access = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = REG_CLEAR;
    reg_wdata  = 24'd1;
    edges(1);
    reg_access = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = REG_CONFLICTS;
    reg_wdata  = 24'd0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    #(CLK_PERIOD * 200000.0);
    $display("ERROR  watchdog: no verdict");
    $display("REGS BENCH FAIL");
    $finish;
  end

  initial begin
    edges(4);
    rst_n = 1'b1;
    edges(2);

    // after reset
    expect_count(16'd0, "after reset");

    // The flag is registered in the arbiter and again in pfl_regs, so a
    // flag taken at one edge is counted at the second edge after it.
    inc_bank_conflicts = 1'b1;
    edges(1);
    inc_bank_conflicts = 1'b0;
    expect_count(16'd0, "one edge after a single flag");
    edges(1);
    expect_count(16'd1, "two edges after a single flag");
    edges(4);
    expect_count(16'd1, "single flag counted once");

    // counting by one
    inc_bank_conflicts = 1'b1;
    edges(1000);
    expect_count(16'd1000, "1,000 flags, one edge not yet counted");
    edges(1);
    expect_count(16'd1001, "1,000 flags");

    // COUNTER_CLEAR in a counting cycle loses that cycle's count
    clear_pulse();
    expect_count(16'd0, "clear in a counting cycle");
    edges(1);
    expect_count(16'd1, "first count after the clear");
    edges(9);
    expect_count(16'd10, "counting after the clear");

    // A flag taken with the clear lands after it and is counted. One
    // taken a cycle earlier lands with the clear and is lost.
    inc_bank_conflicts = 1'b0;
    edges(3);
    inc_bank_conflicts = 1'b1;
    clear_pulse();
    inc_bank_conflicts = 1'b0;
    expect_count(16'd0, "clear taken with a flag");
    edges(1);
    expect_count(16'd1, "flag taken with the clear, counted after it");
    inc_bank_conflicts = 1'b1;
    edges(1);
    inc_bank_conflicts = 1'b0;
    clear_pulse();
    expect_count(16'd0, "clear in the cycle that counts a single flag");
    edges(3);
    expect_count(16'd0, "single flag lost to the clear");

    // Saturation is checked here, not at the top level. There it needs
    // 65,535 conflict cycles, at most 64 in an event, so over 1,024 events
    // and 131,000 pin cycles: about 13 MB of case files a run, twice the
    // testbench's 65,536-line limit, in every gate-level and mutant run.
    inc_bank_conflicts = 1'b1;
    clear_pulse();
    edges(16'hFFFD);
    expect_count(16'hFFFD, "65,533 counts after a clear");
    edges(1);
    expect_count(16'hFFFE, "65,534 counts");
    edges(1);
    expect_count(16'hFFFF, "65,535 counts");
    for (int k = 0; k < HOLD_CYCLES; k++) begin
      edges(1);
      expect_count(16'hFFFF, $sformatf("held at 0xFFFF, %0d counts past it", k + 1));
    end
    inc_bank_conflicts = 1'b0;
    edges(4);
    expect_count(16'hFFFF, "held at 0xFFFF with no flag");

    // clear while held and counting
    inc_bank_conflicts = 1'b1;
    edges(2);
    clear_pulse();
    expect_count(16'd0, "clear of a saturated counter in a counting cycle");
    edges(1);
    expect_count(16'd1, "counting again after a saturated clear");

    // read-only
    reg_access = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = REG_CONFLICTS;
    reg_wdata  = 24'h000000;
    #(SAMPLE - DRIVE);
    checks++;
    if (reg_error !== 1'b1) begin
      errors++;
      $display("ERROR  %.1f ns: write to BANK_CONFLICTS gave no error", $realtime);
    end
    edges(1);
    reg_access = 1'b0;
    reg_write  = 1'b0;
    expect_count(16'd2, "write to the read-only counter has no effect");

    // A short reset between two edges clears the counter and the flag
    // register, which then holds no count for after the release.
    edges(20);
    inc_bank_conflicts = 1'b0;
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    expect_count(16'd0, "short reset between edges");
    edges(4);
    expect_count(16'd0, "no count left in the flag register after a short reset");

    // long reset while counting, then counting from the release
    inc_bank_conflicts = 1'b1;
    edges(5);
    rst_n = 1'b0;
    edges(1);
    expect_count(16'd0, "in reset while flagged");
    edges(4);
    rst_n = 1'b1;
    edges(1);
    expect_count(16'd0, "first edge after the release");
    edges(1);
    expect_count(16'd1, "second edge after the release");

    // the other counters never count
    inc_bank_conflicts = 1'b0;
    edges(2);
    for (int j = 0; j < COUNTERS; j++) begin
      reg_addr = REG_COUNTER + 12'(4 * j);
      #(0.1);
      checks++;
      if (j != CNT_BANK_CONFLICTS && reg_rdata !== 32'd0) begin
        errors++;
        $display("ERROR  %.1f ns: counter %0d reads 0x%08h, expected 0", $realtime, j, reg_rdata);
      end
    end

    $display("summary: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("REGS BENCH PASS");
    end else begin
      $display("REGS BENCH FAIL");
      $error("bank-conflict counter checks failed");
    end
    $finish;
  end

endmodule
