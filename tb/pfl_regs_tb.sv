// ===========================================================================
// pfl_regs_tb.sv : unit bench of counter 7 and the memory test start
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
  localparam int  LATENCY        = 224;
  localparam int  LATENCY_ONE    = 256;
  localparam int  BUSY_CYCLES    = 400;

  // cycles after an accepted event start at which a start write is refused
  localparam int  REFUSED_AFTER [5] = '{1, 2, 100, LATENCY - 1, LATENCY};

  localparam logic [11:0] REG_CLEAR        = 12'h008;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h0C4;
  localparam logic [11:0] REG_COUNTER      = 12'h100;
  localparam logic [11:0] REG_CONFLICTS    = REG_COUNTER + 12'(4 * CNT_BANK_CONFLICTS);

  localparam logic [MBIST_MACROS-1:0] FAIL_PATTERN = 14'h2C93;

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
  logic                   trk_start          = 1'b0;
  logic                   clu_start          = 1'b0;
  logic                   mbist_finish       = 1'b0;
  logic [13:0]            mbist_fail         = '0;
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
  logic                   mbist_start;
  logic                   mbist_invert;

  pfl_regs #(.LANES(2)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .trk_start            (trk_start),
    .clu_start            (clu_start),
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
    .inc_shared_clusters  (2'b00),
    .mbist_start          (mbist_start),
    .mbist_invert         (mbist_invert),
    .mbist_finish         (mbist_finish),
    .mbist_fail           (mbist_fail)
  );

  // one lane: same inputs, only its start refusal is checked
  logic accept_one;
  logic reg_error_one;
  logic mbist_start_one;

  pfl_regs #(.LANES(1)) dut_one (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .trk_start            (trk_start),
    .clu_start            (clu_start),
    .trk_valid            (2'b00),
    .clu_valid            (2'b00),
    .accept               (accept_one),
    .accept_parity        (),
    .evt_items            (),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (),
    .reg_error            (reg_error_one),
    .cfg_edges            (),
    .link_parity          (1'b0),
    .cfg_win_eta          (),
    .cfg_win_phi          (),
    .cfg_dr2_max          (),
    .cfg_qual_min         (),
    .cfg_neu_et_min       (),
    .inc_trk_overflow     (2'b00),
    .inc_clu_overflow     (2'b00),
    .inc_links_dropped    (2'b00),
    .inc_bank_conflicts   (1'b0),
    .inc_neutrals_dropped (8'd0),
    .inc_shared_clusters  (2'b00),
    .mbist_start          (mbist_start_one),
    .mbist_invert         (),
    .mbist_finish         (1'b0),
    .mbist_fail           ('0)
  );

  always begin
    #(CLK_PERIOD / 2.0);
    clk = ~clk;
  end

  // rising edges so far, which numbers the cycle that follows each one
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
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

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR  %.1f ns, cycle %0d: %s", $realtime, cycle, what);
      end
    end
  endtask

  // waits for the given cycle, and returns at once within it
  task automatic to_cycle(input int target);
    check(cycle <= target, $sformatf("sequence late for cycle %0d", target));
    if (target > cycle) begin
      edges(target - cycle);
    end
  endtask

  task automatic expect_status(input bit busy, input bit done, input logic [MBIST_MACROS-1:0] fail,
                               input string what);
    logic [11:0] held;
    logic [31:0] expected;

    held     = reg_addr;
    reg_addr = REG_MBIST_STATUS;
    expected = {14'd0, busy, done, 2'd0, fail};
    #(SAMPLE - DRIVE);
    check(reg_rdata === expected,
          $sformatf("%s: MBIST_STATUS 0x%08h, expected 0x%08h", what, reg_rdata, expected));
    reg_addr = held;
  endtask

  // One clk cycle of an MBIST_CTRL write, with both start markers when
  // with_event is set. It leaves DRIVE ns into the next cycle, in which
  // mbist_start shows whether the write started a run.
  logic refused;
  logic refused_one;
  logic event_accepted;
  int   write_cycle;

  task automatic test_write(input logic [1:0] data, input bit with_event);
    reg_access  = 1'b1;
    reg_write   = 1'b1;
    reg_addr    = REG_MBIST_CTRL;
    reg_wdata   = 24'(data);
    trk_start   = with_event;
    clu_start   = with_event;
    write_cycle = cycle;
    #(SAMPLE - DRIVE);
    refused        = reg_error;
    refused_one    = reg_error_one;
    event_accepted = accept;
    edges(1);
    reg_access = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = REG_CONFLICTS;
    reg_wdata  = 24'd0;
    trk_start  = 1'b0;
    clu_start  = 1'b0;
  endtask

  // one cycle with both start markers; keeps the cycle if accepted
  int   event_cycle;
  logic accepted_one;

  task automatic start_markers(input bit expect_accept, input string what);
    trk_start = 1'b1;
    clu_start = 1'b1;
    #(SAMPLE - DRIVE);
    check(accept === expect_accept, $sformatf("%s: accept %b", what, accept));
    accepted_one = accept_one;
    if (accept === 1'b1) begin
      event_cycle = cycle;
    end
    edges(1);
    trk_start = 1'b0;
    clu_start = 1'b0;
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


    // =======================================================================
    // Memory test start
    // =======================================================================

    // the fail inputs are held non-zero, and read only while done is 1
    mbist_fail = FAIL_PATTERN;
    edges(1);
    expect_status(1'b0, 1'b0, '0, "after reset");
    check(mbist_start === 1'b0 && mbist_invert === 1'b0, "mbist_start and mbist_invert low after reset");

    // bit 0 clear: no error and no run
    test_write(2'b10, 1'b0);
    check(refused === 1'b0, "MBIST_CTRL write with bit 0 clear refused");
    check(mbist_start === 1'b0, "MBIST_CTRL write with bit 0 clear started a run");
    expect_status(1'b0, 1'b0, '0, "after a write with bit 0 clear");
    edges(1);

    // MBIST_STATUS is read-only, MBIST_CTRL reads 0
    reg_access = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = REG_MBIST_STATUS;
    reg_wdata  = 24'h000001;
    #(SAMPLE - DRIVE);
    check(reg_error === 1'b1, "write to MBIST_STATUS gave no error");
    edges(1);
    reg_write = 1'b0;
    reg_addr  = REG_MBIST_CTRL;
    #(SAMPLE - DRIVE);
    check(reg_error === 1'b0 && reg_rdata === 32'd0,
          $sformatf("read of MBIST_CTRL: 0x%08h, error %b", reg_rdata, reg_error));
    edges(1);
    reg_access = 1'b0;
    reg_addr   = REG_CONFLICTS;
    reg_wdata  = 24'd0;
    check(mbist_start === 1'b0, "a run started by the write to MBIST_STATUS");

    // A start write with an accepted event start in the same cycle: the
    // event starts and the write is refused.
    test_write(2'b01, 1'b1);
    check(event_accepted === 1'b1, "event start refused against a start write");
    check(refused === 1'b1, "start write in the cycle of an accepted event start not refused");
    check(mbist_start === 1'b0, "run started in the cycle of an accepted event start");
    expect_status(1'b0, 1'b0, '0, "after the refused start write");
    event_cycle = write_cycle;

    // refused up to LATENCY cycles after the accept
    foreach (REFUSED_AFTER[k]) begin
      to_cycle(event_cycle + REFUSED_AFTER[k]);
      test_write(2'b01, 1'b0);
      check(refused === 1'b1,
            $sformatf("start write %0d cycles after an accepted event start not refused", REFUSED_AFTER[k]));
      check(mbist_start === 1'b0,
            $sformatf("run started %0d cycles after an accepted event start", REFUSED_AFTER[k]));
    end
    expect_status(1'b0, 1'b0, '0, "after the refused start writes");

    // accepted LATENCY + 1 cycles after, with the inversion bit
    to_cycle(event_cycle + LATENCY + 1);
    test_write(2'b11, 1'b0);
    check(refused === 1'b0, $sformatf("start write %0d cycles after an accepted event start refused", LATENCY + 1));
    check(mbist_start === 1'b1, "no mbist_start in the cycle after an accepted start write");
    check(mbist_invert === 1'b1, "mbist_invert not set by bit 1 of the start write");
    expect_status(1'b1, 1'b0, '0, "first cycle of a run");
    edges(1);
    check(mbist_start === 1'b0, "mbist_start longer than one cycle");

    // during the run: start writes refused, start markers ignored,
    // COUNTER_CLEAR leaves the status
    test_write(2'b01, 1'b0);
    check(refused === 1'b1, "start write during a run not refused");
    check(mbist_start === 1'b0, "mbist_start from a start write during a run");
    start_markers(1'b0, "start markers during a run");
    test_write(2'b01, 1'b1);
    check(refused === 1'b1 && event_accepted === 1'b0,
          $sformatf("start write with start markers during a run: refused %b, accept %b", refused, event_accepted));
    clear_pulse();
    expect_status(1'b1, 1'b0, '0, "COUNTER_CLEAR during a run");
    edges(BUSY_CYCLES);
    expect_status(1'b1, 1'b0, '0, $sformatf("%0d cycles into a run", BUSY_CYCLES));
    test_write(2'b01, 1'b0);
    check(refused === 1'b1, $sformatf("start write %0d cycles into a run not refused", BUSY_CYCLES));
    check(mbist_start === 1'b0, $sformatf("mbist_start %0d cycles into a run", BUSY_CYCLES));

    // end of the run
    mbist_finish = 1'b1;
    expect_status(1'b1, 1'b0, '0, "cycle of mbist_finish");
    edges(1);
    mbist_finish = 1'b0;
    expect_status(1'b0, 1'b1, FAIL_PATTERN, "cycle after mbist_finish");
    edges(20);
    expect_status(1'b0, 1'b1, FAIL_PATTERN, "20 cycles after mbist_finish");
    clear_pulse();
    expect_status(1'b0, 1'b1, FAIL_PATTERN, "COUNTER_CLEAR after a run");
    edges(1);
    start_markers(1'b1, "first start markers after a run");

    // a new run clears done and the fail bits, without inversion
    to_cycle(event_cycle + LATENCY + 1);
    test_write(2'b01, 1'b0);
    check(refused === 1'b0 && mbist_start === 1'b1, "second start write not accepted");
    check(mbist_invert === 1'b0, "mbist_invert left set by a start write with bit 1 clear");
    expect_status(1'b1, 1'b0, '0, "first cycle of a second run");

    // a core reset during the run clears busy
    edges(10);
    rst_n = 1'b0;
    edges(2);
    expect_status(1'b0, 1'b0, '0, "in a core reset during a run");
    rst_n = 1'b1;
    edges(2);
    expect_status(1'b0, 1'b0, '0, "after a core reset during a run");

    // a finished run, then a core reset, clears done and the fail bits
    test_write(2'b01, 1'b0);
    check(refused === 1'b0 && mbist_start === 1'b1, "start write after a core reset not accepted");
    mbist_finish = 1'b1;
    edges(1);
    mbist_finish = 1'b0;
    expect_status(1'b0, 1'b1, FAIL_PATTERN, "done before a core reset");
    rst_n = 1'b0;
    edges(2);
    rst_n = 1'b1;
    edges(2);
    expect_status(1'b0, 1'b0, '0, "after a core reset with done set");

    // With one lane the bound is LATENCY_ONE
    start_markers(1'b1, "start markers before the one-lane checks");
    check(accepted_one === 1'b1, "one lane: start markers refused after a core reset");
    to_cycle(event_cycle + LATENCY_ONE);
    test_write(2'b01, 1'b0);
    check(refused_one === 1'b1,
          $sformatf("one lane: start write %0d cycles after an accepted event start not refused", LATENCY_ONE));
    check(mbist_start_one === 1'b0, $sformatf("one lane: run started %0d cycles after an accept", LATENCY_ONE));
    test_write(2'b01, 1'b0);
    check(refused_one === 1'b0,
          $sformatf("one lane: start write %0d cycles after an accepted event start refused", LATENCY_ONE + 1));
    check(mbist_start_one === 1'b1, "one lane: no mbist_start after an accepted start write");

    $display("summary: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("REGS BENCH PASS");
    end else begin
      $display("REGS BENCH FAIL");
      $error("register unit bench checks failed");
    end
    $finish;
  end

endmodule
