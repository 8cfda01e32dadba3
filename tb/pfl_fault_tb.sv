// ===========================================================================
// pfl_fault_tb.sv : memory test run against one injected SRAM fault
// ===========================================================================

`timescale 1ns / 1ps

module pfl_fault_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CLK_PERIOD   = 6.451;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_PHASE   = 7.3;
  localparam real CLK_DRIVE    = 1.0;
  localparam real APB_DRIVE    = 2.0;

  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_PCLK  = 40;
  localparam int  ACCESS_LIMIT = 64;
  localparam int  RUN_CYCLES   = 5132;
  localparam int  RUN_SLACK    = 64;
  localparam int  REPORT_LIMIT = 8;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h0C4;
  localparam logic [31:0] ID_VALUE         = 32'h50464C31;
  localparam int          DONE_BIT         = 16;
  localparam int          BUSY_BIT         = 17;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic [1:0]   trk_valid   = 2'b00;
  logic         trk_start   = 1'b0;
  logic [127:0] trk_data    = '0;
  logic [1:0]   clu_valid   = 2'b00;
  logic         clu_start   = 1'b0;
  logic [127:0] clu_data    = '0;
  logic [1:0]   cand_valid;
  logic         cand_last;
  logic [127:0] cand_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = 12'd0;
  logic [31:0]  apb_pwdata  = 32'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  pfl_linker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .trk_valid   (trk_valid),
    .trk_start   (trk_start),
    .trk_data    (trk_data),
    .clu_valid   (clu_valid),
    .clu_start   (clu_start),
    .clu_data    (clu_data),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR  %.1f ns: %s", $realtime, text);
    end
  endtask

  // core cycles from the start write to the first read of done
  int  clk_count = 0;
  bit  counting  = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      clk_count++;
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  // Called just after a rising edge of pclk
  task automatic apb_transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error
  );
    int waits;
    bit done;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'd0;
    rdata       = 32'd0;
    error       = 1'b0;
    waits       = 0;
    done        = 1'b0;

    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;

    while (!done && waits <= ACCESS_LIMIT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done  = 1'b1;
      end else begin
        waits++;
      end
    end

    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    if (!done) begin
      report_error($sformatf("access to 0x%03h did not complete within %0d wait states",
                             address, ACCESS_LIMIT));
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    #(CLK_PERIOD * RUN_CYCLES * 3.0);
    $display("ERROR  watchdog: no verdict");
    $display("FAULT BENCH FAIL");
    $fatal(1, "fault bench watchdog");
  end

  initial begin
    string       fault_name;
    logic [13:0] expect_fail;
    bit          faulty;
    bit          invert;
    logic [31:0] rdata;
    logic        error;
    logic [31:0] expected;
    int          busy_reads;

    faulty = $value$plusargs("fault=%s", fault_name);
    invert = $test$plusargs("invert");
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      report_error("+expect_fail is missing");
      expect_fail = '0;
    end

    // resets
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
    #(APB_DRIVE);

    // idle status before the first run
    apb_transfer(1'b0, REG_ID, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      report_error($sformatf("ID read 0x%08h, pslverr %b", rdata, error));
    end
    apb_transfer(1'b0, REG_MBIST_STATUS, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== 32'd0) begin
      report_error($sformatf("MBIST_STATUS before the run 0x%08h, pslverr %b", rdata, error));
    end

    // start
    apb_transfer(1'b1, REG_MBIST_CTRL, {30'd0, invert, 1'b1}, rdata, error);
    counting = 1'b1;
    if (error !== 1'b0) begin
      report_error("start write refused");
    end

    // busy alone until done is read
    busy_reads = 0;
    forever begin
      apb_transfer(1'b0, REG_MBIST_STATUS, 32'd0, rdata, error);
      if (error !== 1'b0) begin
        report_error("MBIST_STATUS read refused");
      end
      if (rdata[DONE_BIT] === 1'b1 || errors > 0) begin
        break;
      end
      busy_reads++;
      if (rdata !== 32'd1 << BUSY_BIT) begin
        report_error($sformatf("MBIST_STATUS during the run 0x%08h", rdata));
      end
    end
    counting = 1'b0;

    // status after the run, read twice
    expected = (32'd1 << DONE_BIT) | 32'(expect_fail);
    for (int k = 0; k < 2; k++) begin
      if (k > 0) begin
        apb_transfer(1'b0, REG_MBIST_STATUS, 32'd0, rdata, error);
      end
      if (rdata !== expected) begin
        report_error($sformatf("fail bits: MBIST_STATUS 0x%08h, expected 0x%08h", rdata, expected));
      end
    end
    if (busy_reads == 0) begin
      report_error("busy never read");
    end
    // The count runs from the completion of the start write at the pins to
    // that of the first read of done, so each end carries an APB crossing.
    if (clk_count < RUN_CYCLES || clk_count > RUN_CYCLES + RUN_SLACK) begin
      report_error($sformatf("done read %0d clk cycles after the start, expected %0d to %0d",
                             clk_count, RUN_CYCLES, RUN_CYCLES + RUN_SLACK));
    end

    // the fault must have been placed and seen at the macro pins
    if (faulty && pfl_fault_pkg::placed != 1) begin
      report_error($sformatf("fault placed in %0d macros, expected 1", pfl_fault_pkg::placed));
    end
    if (faulty && pfl_fault_pkg::exposed == 0) begin
      report_error("no read of the faulty macro differed from a good one");
    end
    if (!faulty && pfl_fault_pkg::placed != 0) begin
      report_error("fault placed without +fault");
    end

    $display("summary: fault %s, invert %0d, MBIST_STATUS 0x%08h, expected 0x%08h, %0d busy reads, done read after %0d clk cycles, %0d faulty reads, %0d errors",
             faulty ? fault_name : "none", invert, rdata, expected, busy_reads, clk_count,
             pfl_fault_pkg::exposed, errors);

    if (errors == 0) begin
      $display("FAULT BENCH PASS");
      $finish;
    end
    $display("FAULT BENCH FAIL");
    $fatal(1, "%0d fault bench errors", errors);
  end

endmodule
