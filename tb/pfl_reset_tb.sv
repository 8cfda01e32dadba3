// ===========================================================================
// pfl_reset_tb.sv : four-state reset check of the linker outputs
// ===========================================================================

`timescale 1ns / 1ps

module pfl_reset_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CLK_PERIOD   = 6.451;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_PHASE   = 7.3;
  localparam real CLK_DRIVE    = 1.0;
  localparam real APB_DRIVE    = 2.0;

  localparam int  RESET_CYCLES = 16;
  localparam int  SYNC_STAGES  = 2;
  localparam int  CORE_CYCLES  = 320;
  localparam int  APB_CYCLES   = 100;
  localparam int  START_CYCLE  = 8;
  localparam int  READ_CYCLE   = 40;
  localparam int  ACCESS_LIMIT = 64;
  localparam int  REPORT_LIMIT = 8;

  localparam logic [11:0] REG_ID   = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h50464C31;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic         clk     = 1'b0;
  logic         rst_n   = 1'b1;
  logic         pclk    = 1'b0;
  logic         presetn = 1'b1;
  logic [1:0]   trk_valid;
  logic         trk_start;
  logic [127:0] trk_data;
  logic [1:0]   clu_valid;
  logic         clu_start;
  logic [127:0] clu_data;
  logic [1:0]   cand_valid;
  logic         cand_last;
  logic [127:0] cand_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  int          errors       = 0;
  bit          core_check   = 1'b0;
  bit          apb_check    = 1'b0;
  int          core_cycles  = 0;
  int          apb_cycles   = 0;
  int          candidates   = 0;
  int          frame_ends   = 0;
  bit          read_done    = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR  %.3f ns: %s", $realtime, text);
    end
  endtask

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
  // Output checks
  // =========================================================================

  // Sampled in the middle of each cycle, once the domain's synchronized
  // reset release has passed
  always @(negedge clk) begin
    if (core_check && core_cycles < CORE_CYCLES) begin
      core_cycles++;
      if ($isunknown({cand_valid, cand_last, scan_out})) begin
        report_error($sformatf("core cycle %0d: cand_valid %b cand_last %b scan_out %b",
                               core_cycles, cand_valid, cand_last, scan_out));
      end
      if (cand_valid[0] === 1'b1 && $isunknown(cand_data[63:0])) begin
        report_error($sformatf("core cycle %0d: valid low half unknown: %h", core_cycles, cand_data[63:0]));
      end
      if (cand_valid[1] === 1'b1 && $isunknown(cand_data[127:64])) begin
        report_error($sformatf("core cycle %0d: valid high half unknown: %h", core_cycles, cand_data[127:64]));
      end
      candidates += (cand_valid[0] === 1'b1 ? 1 : 0) + (cand_valid[1] === 1'b1 ? 1 : 0);
      frame_ends += cand_last === 1'b1 ? 1 : 0;
    end
  end

  always @(negedge pclk) begin
    if (apb_check && apb_cycles < APB_CYCLES) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report_error($sformatf("pclk cycle %0d: apb_pready %b apb_pslverr %b",
                               apb_cycles, apb_pready, apb_pslverr));
      end
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report_error($sformatf("pclk cycle %0d: read data unknown at completion: %h", apb_cycles, apb_prdata));
      end
    end
  end

  // =========================================================================
  // Traffic
  // =========================================================================

  function automatic logic [63:0] make_item(input int pt, input int eta, input int phi, input int quality);
    logic [63:0] word;

    word        = 64'd0;
    word[15:0]  = 16'(pt);
    word[26:16] = 11'(eta);
    word[37:27] = 11'(phi);
    word[51:48] = 4'(quality);
    return word;
  endfunction

  task automatic drive_idle();
    trk_valid = 2'b00;
    trk_start = 1'b0;
    trk_data  = '0;
    clu_valid = 2'b00;
    clu_start = 1'b0;
    clu_data  = '0;
  endtask

  // One track with a cluster in reach, one without, and a lone cluster,
  // so the lanes, the accumulators and the neutral pass all take part
  task automatic send_event();
    @(posedge clk);
    #(CLK_DRIVE);
    trk_start = 1'b1;
    clu_start = 1'b1;
    trk_valid = 2'b11;
    clu_valid = 2'b11;
    trk_data  = {make_item(200, 60, 700, 3), make_item(100, 5, -20, 3)};
    clu_data  = {make_item(50, -300, 100, 0), make_item(500, 8, -18, 0)};
    @(posedge clk);
    #(CLK_DRIVE);
    drive_idle();
  endtask

  // Called just after a rising edge of pclk
  task automatic apb_read(input logic [11:0] address);
    int waits;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;

    waits = 0;
    while (!read_done && waits <= ACCESS_LIMIT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data  = apb_prdata;
        read_error = apb_pslverr;
        read_done  = 1'b1;
      end
      waits++;
    end

    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'd0;
  endtask

  // =========================================================================
  // Reset and run
  // =========================================================================

  task automatic core_side();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge clk);
    core_check = 1'b1;

    repeat (START_CYCLE) @(posedge clk);
    send_event();
    wait (core_cycles == CORE_CYCLES);
  endtask

  task automatic apb_side();
    repeat (RESET_CYCLES / 2) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    repeat (SYNC_STAGES) @(posedge pclk);
    apb_check = 1'b1;

    repeat (READ_CYCLE) @(posedge pclk);
    #(APB_DRIVE);
    apb_read(REG_ID);
    wait (apb_cycles == APB_CYCLES);
  endtask

  initial begin
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    drive_idle();

    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      core_side();
      apb_side();
    join

    // the traffic must have gone through for the checks to count
    if (frame_ends != 1) begin
      report_error($sformatf("%0d cand_last pulses, expected 1", frame_ends));
    end
    if (candidates == 0) begin
      report_error("no candidate left the block");
    end
    if (!read_done) begin
      report_error($sformatf("read of 0x%03h did not complete", REG_ID));
    end else if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      report_error($sformatf("read of 0x%03h gave 0x%08h, pslverr %b", REG_ID, read_data, read_error));
    end

    $display("checked %0d clk and %0d pclk cycles: %0d candidates, %0d cand_last, %0d errors",
             core_cycles, apb_cycles, candidates, frame_ends, errors);
    if (errors == 0) begin
      $display("RESET SIM PASS");
      $finish;
    end
    $display("RESET SIM FAIL");
    $fatal(1, "%0d reset check errors", errors);
  end

endmodule
