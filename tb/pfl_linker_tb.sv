// ===========================================================================
// pfl_linker_tb.sv : self-checking top-level testbench of the linker
// ===========================================================================

`timescale 1ns / 1ps

module pfl_linker_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  MAX_LINES       = 65536;
  localparam int  MAX_OPS         = 4096;
  localparam int  MAX_EVENTS      = 4096;
  localparam int  COUNTERS        = 9;
  localparam int  MAX_OUTCOMES    = 64;
  localparam int  MAX_PROMISED    = 16384;
  localparam int  FRAME_SLOTS     = 256;
  localparam int  REPORT_LIMIT    = 8;

  localparam int  EVENT_INTERVAL  = 128;
  localparam int  LATENCY         = 224;
  localparam int  FRAME_FIRST     = 97;
  localparam int  DRAIN_CYCLES    = 256;

  localparam real PCLK_PERIOD     = 20.0;
  localparam real PCLK_PHASE      = 7.3;
  localparam real CLK_DRIVE       = 1.0;
  localparam real APB_DRIVE       = 2.0;

  localparam int  ACCESS_LIMIT    = 64;
  localparam int  RECOVERY_PCLK   = 40;

  // timed accesses: a pclk rising edge ALIGN_DELAY after the clk edge that
  // starts a chosen cycle, asked for ALIGN_LEAD cycles ahead, and the
  // marker offsets that the calibration sweeps
  localparam real ALIGN_DELAY     = 3.0;
  localparam int  ALIGN_LEAD      = 12;
  localparam int  CAL_FIRST       = 2;
  localparam int  CAL_LAST        = 18;

  // apb.hex kinds
  localparam int  OP_WRITE        = 1;
  localparam int  OP_READ         = 2;
  localparam int  OP_WRITE_ERROR  = 3;
  localparam int  OP_READ_ERROR   = 4;
  localparam int  OP_CORE_RESET   = 5;
  localparam int  OP_APB_RESET    = 6;
  localparam int  OP_READ_RANGE   = 7;
  localparam int  OP_TIMED_WRITE  = 8;
  localparam int  OP_TIMED_ERROR  = 9;
  localparam int  OP_TIMED_READ   = 10;

  localparam logic [2:0]  TYPE_NEUTRAL   = 3'd3;
  localparam logic [15:0] PROMISED_END   = 16'hFFFF;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_COMMIT     = 12'h004;
  localparam logic [11:0] REG_CLEAR      = 12'h008;
  localparam logic [11:0] REG_WIN_ETA    = 12'h080;
  localparam logic [11:0] REG_WIN_PHI    = 12'h084;
  localparam logic [11:0] REG_DR2_MAX    = 12'h088;
  localparam logic [11:0] REG_QUAL_MIN   = 12'h08C;
  localparam logic [11:0] REG_NEU_ET_MIN = 12'h090;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STAT = 12'h0C4;
  localparam logic [11:0] REG_COUNTER    = 12'h100;

  localparam logic [31:0] ID_VALUE       = 32'h50464C31;
  localparam logic [31:0] WIN_RESET      = 32'd48;
  localparam logic [31:0] QUAL_RESET     = 32'd1;
  localparam logic [31:0] NEU_RESET      = 32'd8;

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

  string       test_name;
  string       case_dir;
  real         period_ns = 6.451;

  logic [263:0] stim_mem    [MAX_LINES];
  logic [131:0] expect_mem  [MAX_LINES];
  logic [79:0]  op_mem      [MAX_OPS];
  logic [16:0]  counter_mem [COUNTERS * MAX_OUTCOMES];
  int           outcomes;
  int           stim_lines;
  int           expect_lines;
  int           op_count;

  // Initialised here, since a netlist run fills the rest at random
  int           errors                 = 0;
  int           mismatches             = 0;
  int           late_starts            = 0;
  int           pin_cycle              = -1;
  bit           core_watch             = 1'b0;
  bit           apb_watch              = 1'b0;
  int           core_unknown           = 0;
  int           apb_unknown            = 0;
  bit           access_server_done     = 1'b0;
  bit           core_reset_server_done = 1'b0;
  bit           apb_reset_server_done  = 1'b0;
  bit           loaded                 = 1'b0;
  bit           traffic_go             = 1'b0;

  // clk edges from time 0, pin cycle 0 of the traffic, and timed accesses
  int           edge_count             = 0;
  int           traffic_origin         = 0;
  bit           timed_case             = 1'b0;
  int           timed_offset           = 0;
  bit           align_pending          = 1'b0;
  int           align_edge             = 0;
  bit           figure_from            = 1'b0;
  bit           figure_to              = 1'b0;

  // pin cycles of accepted starts and of cand_last
  int           start_cycle [MAX_EVENTS];
  int           last_cycle  [MAX_EVENTS];
  int           starts_seen            = 0;
  int           lasts_seen             = 0;
  int           last_accepted          = -EVENT_INTERVAL;

  // directed reset checks
  bit           frame_watch            = 1'b0;
  int           frame_start            = 0;
  int           frame_count            = 0;
  logic [63:0]  frame_seen [4];
  bit           apb_reset_busy         = 1'b0;
  int           apb_reset_edges        = 0;
  real          apb_reset_offset       = 0.0;
  int           apb_reset_length       = 0;
  real          apb_reset_phase        = 0.0;
  realtime      apb_reset_released     = 0.0;

  // neutrals promised by the requirements, {event, link, pt} a line, and
  // the neutrals seen since the last cand_last as {link, pt}
  int           promised_run           = 0;
  logic [39:0]  promised_mem [MAX_PROMISED];
  int           promised_lines         = 0;
  int           promised_events        = 0;
  int           promised_first [MAX_EVENTS];
  int           promised_count [MAX_EVENTS];
  logic [23:0]  neutral_seen [FRAME_SLOTS];
  int           neutral_pin  [FRAME_SLOTS];
  int           neutrals_held          = 0;
  int           frames_checked         = 0;
  int           promised_found         = 0;
  int           promised_missing       = 0;
  int           promised_wrong         = 0;
  int           promised_extra         = 0;

  // =========================================================================
  // Reporting
  // =========================================================================

  task automatic report_error(input string text);
    errors++;
    if (errors <= 4 * REPORT_LIMIT) begin
      $display("ERROR  %.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic finish_run();
    if (core_unknown > 0 || apb_unknown > 0) begin
      $display("unknown outputs: %0d clk cycles on cand_*, %0d pclk cycles on apb_*", core_unknown, apb_unknown);
    end
    if (promised_run != 0) begin
      if (traffic_go && frames_checked != promised_events) begin
        report_error($sformatf("promised.hex lists %0d events, %0d frames ended", promised_events, frames_checked));
      end
      $display("promised: test %s, %0d events, %0d promised, %0d found, %0d missing, %0d wrong pt, %0d extra",
               test_name, promised_events, promised_lines, promised_found, promised_missing, promised_wrong,
               promised_extra);
    end
    $display("summary: test %s, %0d traffic cycles, %0d output mismatches, %0d errors",
             test_name, stim_lines, mismatches, errors);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    realtime high;
    realtime low;
    int      period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high      = (period_ps / 2) / 1000.0;
    low       = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // A timed access stretches one low phase of pclk, so that the next
  // rising edge comes ALIGN_DELAY after clk edge align_edge.
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
      if (align_pending) begin
        if (edge_count >= align_edge) begin
          report_error($sformatf("pclk alignment to clk edge %0d asked for too late, at edge %0d",
                                 align_edge, edge_count));
        end else begin
          wait (edge_count >= align_edge);
          #(ALIGN_DELAY);
        end
        align_pending = 1'b0;
      end
    end
  end

  task automatic align_pclk(input int target);
    align_edge    = target;
    align_pending = 1'b1;
    wait (!align_pending);
  endtask

  // =========================================================================
  // Pin cycle count
  // =========================================================================

  // Edge n of the traffic sets pin_cycle to n, so stim line n goes out just
  // after it and expect line n is checked before edge n + 1.
  initial begin
    forever begin
      @(posedge clk);
      edge_count = edge_count + 1;
      if (pin_cycle >= 0) begin
        pin_cycle = pin_cycle + 1;
      end else if (traffic_go) begin
        pin_cycle      = 0;
        traffic_origin = edge_count;
      end
    end
  end

  task automatic wait_pin(input int cycle);
    wait (pin_cycle >= cycle);
  endtask

  // =========================================================================
  // Input driving
  // =========================================================================

  task automatic drive_line(input logic [263:0] line);
    trk_start = line[261];
    trk_valid = line[260:259];
    clu_start = line[258];
    clu_valid = line[257:256];
    trk_data  = line[255:128];
    clu_data  = line[127:0];
  endtask

  task automatic drive_idle();
    drive_line('0);
  endtask

  // =========================================================================
  // Output checks
  // =========================================================================

  // No unknown output once the reset has been released. Only the first
  // cycle of each is reported, so other errors still show.
  always @(negedge clk) begin
    if (core_watch && $isunknown({cand_valid, cand_last, cand_data})) begin
      if (core_unknown == 0) begin
        $display("ERROR  %.1f ns: unknown candidate output in pin cycle %0d: valid %b last %b data %h",
                 $realtime, pin_cycle, cand_valid, cand_last, cand_data);
      end
      errors++;
      core_unknown++;
    end
  end

  always @(posedge pclk) begin
    if (apb_watch && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      if (apb_unknown == 0) begin
        $display("ERROR  %.1f ns: unknown APB output: pready %b pslverr %b prdata %h",
                 $realtime, apb_pready, apb_pslverr, apb_prdata);
      end
      errors++;
      apb_unknown++;
    end
  end

  // Accepted starts and frame ends, as seen at the pins
  always @(negedge clk) begin
    if (pin_cycle >= 0) begin
      if (rst_n !== 1'b1) begin
        last_accepted = -EVENT_INTERVAL;
      end else if (trk_start === 1'b1 && clu_start === 1'b1
                   && pin_cycle - last_accepted >= EVENT_INTERVAL) begin
        last_accepted = pin_cycle;
        if (starts_seen < MAX_EVENTS) begin
          start_cycle[starts_seen] = pin_cycle;
        end
        starts_seen++;
      end
      if (cand_last === 1'b1) begin
        if (lasts_seen > 0 && pin_cycle - last_cycle[(lasts_seen - 1) % MAX_EVENTS] < EVENT_INTERVAL) begin
          report_error($sformatf("cand_last in pin cycles %0d and %0d, closer than one event interval",
                                 last_cycle[(lasts_seen - 1) % MAX_EVENTS], pin_cycle));
        end
        last_cycle[lasts_seen % MAX_EVENTS] = pin_cycle;
        lasts_seen++;
      end
    end
  end

  // =========================================================================
  // Promised neutrals
  // =========================================================================

  // Each line other than the comment is 10 hex digits. A missing file, any
  // other line, a line out of event order and a list without its end line
  // are errors. The end line gives the number of events.
  task automatic load_promised();
    string       path;
    string       text;
    int          fd;
    int          row;
    int          number;
    int          previous;
    bit          ended;
    logic [39:0] value;

    path = {case_dir, "/promised.hex"};
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("+promised=1 but %s cannot be read", path));
      return;
    end

    row   = 0;
    ended = 1'b0;
    while (!ended && $fgets(text, fd) != 0) begin
      row++;
      while (text.len() > 0 && (text.getc(text.len() - 1) == "\n" || text.getc(text.len() - 1) == "\r"
                                || text.getc(text.len() - 1) == " ")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() >= 2 && text.substr(0, 1) == "//") begin
        continue;
      end
      if (text.len() != 10 || !hex_text(text) || $sscanf(text, "%h", value) != 1) begin
        report_error($sformatf("%s line %0d cannot be read: '%s'", path, row, text));
        continue;
      end
      if (value[39:24] == PROMISED_END) begin
        promised_events = int'(value[15:0]);
        ended           = 1'b1;
      end else if (promised_lines < MAX_PROMISED) begin
        promised_mem[promised_lines] = value;
        promised_lines++;
      end else begin
        report_error($sformatf("%s holds more than %0d neutrals", path, MAX_PROMISED));
      end
    end
    $fclose(fd);
    if (!ended) begin
      report_error($sformatf("%s has no end line", path));
      promised_lines = 0;
      return;
    end
    if (promised_events > MAX_EVENTS) begin
      report_error($sformatf("%s lists %0d events, more than %0d", path, promised_events, MAX_EVENTS));
      promised_events = MAX_EVENTS;
    end

    for (int k = 0; k < MAX_EVENTS; k++) begin
      promised_first[k] = 0;
      promised_count[k] = 0;
    end
    previous = 0;
    for (int i = 0; i < promised_lines; i++) begin
      number = int'(promised_mem[i][39:24]);
      if (number >= promised_events || number < previous) begin
        report_error($sformatf("%s: neutral %h is not in event order", path, promised_mem[i]));
        continue;
      end
      if (promised_count[number] == 0) begin
        promised_first[number] = i;
      end
      promised_count[number]++;
      previous = number;
    end
    $display("promised: %0d neutrals in %0d events", promised_lines, promised_events);
  endtask

  function automatic bit hex_text(input string text);
    byte c;

    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The frame of the event that ends here, order-free against its list
  task automatic check_promised_frame();
    bit          taken [FRAME_SLOTS];
    int          number;
    int          held;
    int          match;
    logic [7:0]  link;
    logic [15:0] pt;

    number = frames_checked;
    frames_checked++;
    held = neutrals_held < FRAME_SLOTS ? neutrals_held : FRAME_SLOTS;
    if (neutrals_held > FRAME_SLOTS) begin
      report_error($sformatf("frame %0d: %0d neutrals, more than the %0d slots of a frame", number,
                             neutrals_held, FRAME_SLOTS));
      promised_extra += neutrals_held - FRAME_SLOTS;
    end
    for (int j = 0; j < held; j++) begin
      taken[j] = 1'b0;
      if (neutral_pin[j] <= pin_cycle - EVENT_INTERVAL) begin
        report_error($sformatf("neutral of cluster 0x%02h in pin cycle %0d, outside every frame",
                               neutral_seen[j][23:16], neutral_pin[j]));
        taken[j] = 1'b1;
        promised_extra++;
      end
    end

    if (number < promised_events) begin
      for (int i = promised_first[number]; i < promised_first[number] + promised_count[number]; i++) begin
        link  = promised_mem[i][23:16];
        pt    = promised_mem[i][15:0];
        match = -1;
        for (int j = 0; j < held && match < 0; j++) begin
          if (!taken[j] && neutral_seen[j][23:16] == link) begin
            match = j;
          end
        end
        if (match < 0) begin
          promised_missing++;
          report_error($sformatf("frame %0d: promised neutral of cluster 0x%02h (pt %0d) missing", number, link, pt));
        end else begin
          taken[match] = 1'b1;
          if (neutral_seen[match][15:0] == pt) begin
            promised_found++;
          end else begin
            promised_wrong++;
            report_error($sformatf("frame %0d: neutral of cluster 0x%02h with pt %0d, promised %0d", number, link,
                                   neutral_seen[match][15:0], pt));
          end
        end
      end
    end

    for (int j = 0; j < held; j++) begin
      if (!taken[j]) begin
        promised_extra++;
        report_error($sformatf("frame %0d: neutral of cluster 0x%02h (pt %0d) not promised", number,
                               neutral_seen[j][23:16], neutral_seen[j][15:0]));
      end
    end
  endtask

  always @(negedge clk) begin
    if (promised_run != 0 && pin_cycle >= 0) begin
      for (int half = 0; half < 2; half++) begin
        if (cand_valid[half] === 1'b1 && cand_data[64 * half + 38 +: 3] === TYPE_NEUTRAL) begin
          if (neutrals_held < FRAME_SLOTS) begin
            neutral_seen[neutrals_held] = {cand_data[64 * half + 41 +: 8], cand_data[64 * half +: 16]};
            neutral_pin[neutrals_held]  = pin_cycle;
          end
          neutrals_held++;
        end
      end
      if (cand_last === 1'b1) begin
        check_promised_frame();
        neutrals_held = 0;
      end
    end
  end

  // =========================================================================
  // Port assertions
  // =========================================================================

  a_ready_in_access : assert property (
    @(posedge pclk) disable iff (!presetn || !apb_watch)
    apb_pready |-> apb_psel && apb_penable
  ) else report_error("apb_pready high outside an access phase");

  a_no_setup_completion : assert property (
    @(posedge pclk) disable iff (!presetn || !apb_watch)
    apb_psel && !apb_penable |-> !apb_pready
  ) else report_error("access completed in its setup phase");

  a_quiet_in_apb_reset : assert property (
    @(posedge pclk) disable iff (!apb_watch)
    !presetn |-> !apb_pready && !apb_pslverr
  ) else report_error("apb_pready or apb_pslverr high while presetn is low");

  a_read_data_known : assert property (
    @(posedge pclk) disable iff (!presetn || !apb_watch)
    apb_psel && apb_penable && apb_pready && !apb_pwrite |-> !$isunknown(apb_prdata)
  ) else report_error("read data unknown at completion");

  a_request_stable : assert property (
    @(posedge pclk)
    apb_psel && apb_penable |-> $stable(apb_paddr) && $stable(apb_pwrite) && $stable(apb_pwdata)
  ) else report_error("APB request changed during its access phase");

  a_low_half_first : assert property (
    @(negedge clk) disable iff (!core_watch)
    cand_valid[1] |-> cand_valid[0]
  ) else report_error("high candidate half valid without the low half");

  a_low_half_zero : assert property (
    @(negedge clk) disable iff (!core_watch)
    !cand_valid[0] |-> cand_data[63:0] == 64'd0
  ) else report_error("cand_data low half not 0 while unused");

  a_high_half_zero : assert property (
    @(negedge clk) disable iff (!core_watch)
    !cand_valid[1] |-> cand_data[127:64] == 64'd0
  ) else report_error("cand_data high half not 0 while unused");

  a_quiet_in_core_reset : assert property (
    @(negedge clk) disable iff (!core_watch)
    !rst_n |-> cand_valid == 2'b00 && !cand_last
  ) else report_error("candidate output active while rst_n is low");

  // =========================================================================
  // APB master
  // =========================================================================

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Called just after a rising edge of pclk. Wait states are counted only
  // while presetn is high, since an access waits out an APB reset.
  task automatic apb_transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output int          waits,
    output bit          done
  );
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
      end else if (presetn === 1'b1) begin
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
      report_error($sformatf("%s of 0x%03h did not complete within %0d wait states",
                             access_name(write), address, ACCESS_LIMIT));
    end
  endtask

  task automatic apb_slot();
    @(posedge pclk);
    #(APB_DRIVE);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;

    apb_transfer(1'b1, address, data, rdata, error, waits, done);
    if (done && error !== expect_error) begin
      report_error($sformatf("%s: write 0x%08h to 0x%03h gave pslverr %b, expected %b",
                             what, data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                          input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;

    apb_transfer(1'b0, address, 32'd0, rdata, error, waits, done);
    if (done && error !== expect_error) begin
      report_error($sformatf("%s: read of 0x%03h gave pslverr %b, expected %b",
                             what, address, error, expect_error));
    end else if (done && !expect_error && rdata !== data) begin
      report_error($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h",
                             what, address, rdata, data));
    end
  endtask

  // =========================================================================
  // Case files
  // =========================================================================

  task automatic load_case();
    for (int i = 0; i < MAX_LINES; i++) begin
      stim_mem[i]   = {1'b1, 263'd0};
      expect_mem[i] = {1'b1, 131'd0};
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      op_mem[i] = '1;
    end
    for (int i = 0; i < COUNTERS * MAX_OUTCOMES; i++) begin
      counter_mem[i] = {1'b1, 16'd0};
    end

    $readmemh({case_dir, "/stim.hex"}, stim_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/apb.hex"}, op_mem);
    $readmemh({case_dir, "/counters.hex"}, counter_mem);

    // Bits above the last field start as 1, so the first line left
    // unwritten ends each file.
    stim_lines = 0;
    while (stim_lines < MAX_LINES && stim_mem[stim_lines][263] == 1'b0) begin
      stim_lines++;
    end
    expect_lines = 0;
    while (expect_lines < MAX_LINES && expect_mem[expect_lines][131] == 1'b0) begin
      expect_lines++;
    end
    op_count = 0;
    while (op_count < MAX_OPS && op_mem[op_count] !== '1) begin
      op_count++;
    end
    outcomes = 1;
    while (outcomes < MAX_OUTCOMES && counter_mem[COUNTERS * outcomes][16] == 1'b0) begin
      outcomes++;
    end

    if (stim_lines == 0) begin
      report_error($sformatf("%s/stim.hex holds no lines", case_dir));
    end
    if (expect_lines != stim_lines) begin
      report_error($sformatf("expect.hex has %0d lines, stim.hex %0d", expect_lines, stim_lines));
    end
    for (int i = 0; i < COUNTERS * outcomes; i++) begin
      if (counter_mem[i][16] !== 1'b0) begin
        report_error($sformatf("counters.hex has no line %0d", i));
      end
    end
    for (int i = 0; i < op_count; i++) begin
      if (op_mem[i][55:52] < OP_WRITE || op_mem[i][55:52] > OP_TIMED_READ) begin
        report_error($sformatf("apb.hex line %0d has kind %0d", i, op_mem[i][55:52]));
      end
      if (int'(op_mem[i][55:52]) >= OP_TIMED_WRITE) begin
        timed_case = 1'b1;
      end
    end
    $display("case %s: %0d stim lines, %0d expect lines, %0d APB operations, %0d counter outcomes",
             case_dir, stim_lines, expect_lines, op_count, outcomes);
  endtask

  // =========================================================================
  // Case operations
  // =========================================================================

  task automatic file_access(input int index);
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;

    kind    = int'(op_mem[index][55:52]);
    address = op_mem[index][43:32];
    data    = op_mem[index][31:0];
    case (kind)
      OP_TIMED_WRITE : kind = OP_WRITE;
      OP_TIMED_ERROR : kind = OP_WRITE_ERROR;
      OP_TIMED_READ  : kind = OP_READ;
      default        : ;
    endcase

    // power window of the memory test: the fault-free start write to the
    // first read of its done
    if (test_name == "mbist" && !figure_from && kind == OP_WRITE && address == REG_MBIST_CTRL
        && data[1:0] == 2'b01) begin
      $display("FIGURE mbist_from_ns %0d", $rtoi($realtime));
      figure_from = 1'b1;
    end

    apb_transfer(kind == OP_WRITE || kind == OP_WRITE_ERROR, address, data, rdata, error, waits, done);
    if (!done) begin
      return;
    end
    if (address == REG_MBIST_STAT && kind == OP_READ && error === 1'b0) begin
      check_test_status(index, rdata);
      if (test_name == "mbist" && figure_from && !figure_to && rdata[16] === 1'b1) begin
        $display("FIGURE mbist_to_ns %0d", $rtoi($realtime));
        figure_to = 1'b1;
      end
    end
    if (kind == OP_READ_RANGE) begin
      if (error !== 1'b0) begin
        report_error($sformatf("apb.hex line %0d: read of 0x%03h gave pslverr", index, address));
      end else if ($isunknown(rdata) || rdata < data[15:0] || rdata > data[31:16]) begin
        report_error($sformatf("apb.hex line %0d: read of 0x%03h while counting gave 0x%08h, expected 0x%04h to 0x%04h",
                               index, address, rdata, data[15:0], data[31:16]));
      end
    end else if ((kind == OP_WRITE || kind == OP_READ) && error !== 1'b0) begin
      report_error($sformatf("apb.hex line %0d: %s of 0x%03h gave pslverr", index,
                             access_name(kind == OP_WRITE), address));
    end else if ((kind == OP_WRITE_ERROR || kind == OP_READ_ERROR) && error !== 1'b1) begin
      report_error($sformatf("apb.hex line %0d: %s of 0x%03h completed without pslverr", index,
                             access_name(kind == OP_WRITE_ERROR), address));
    end else if (kind == OP_READ && rdata !== data) begin
      report_error($sformatf("apb.hex line %0d: read of 0x%03h gave 0x%08h, expected 0x%08h",
                             index, address, rdata, data));
    end
  endtask

  // Fail bits only with done, and never busy and done together
  task automatic check_test_status(input int index, input logic [31:0] status);
    if ($isunknown(status) || status[31:18] != 14'd0 || status[15:14] != 2'd0) begin
      report_error($sformatf("apb.hex line %0d: MBIST_STATUS 0x%08h has bits outside its fields", index, status));
    end else if (status[17] && status[16]) begin
      report_error($sformatf("apb.hex line %0d: MBIST_STATUS 0x%08h is busy and done", index, status));
    end else if (!status[16] && status[13:0] != 14'd0) begin
      report_error($sformatf("apb.hex line %0d: MBIST_STATUS 0x%08h has fail bits without done", index, status));
    end
  endtask

  // Called just after a rising edge of clk
  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
  endtask

  task automatic setup_ops();
    for (int i = 0; i < op_count; i++) begin
      if (op_mem[i][79:56] != 24'd0) begin
        continue;
      end
      case (int'(op_mem[i][55:52]))
        OP_CORE_RESET : begin
          @(posedge clk);
          #(CLK_DRIVE);
          core_reset_pulse(int'(op_mem[i][31:0]));
          repeat (RECOVERY_PCLK) @(posedge pclk);
        end
        OP_APB_RESET : begin
          @(posedge clk);
          #(CLK_DRIVE);
          apb_reset_pulse(int'(op_mem[i][31:0]));
          repeat (RECOVERY_PCLK) @(posedge pclk);
        end
        default : begin
          apb_slot();
          file_access(i);
        end
      endcase
    end
  endtask

  // One server for each kind of operation, so a reset can overlap an access
  task automatic serve_accesses();
    int cycle;

    for (int i = 0; i < op_count; i++) begin
      cycle = int'(op_mem[i][79:56]);
      if (cycle == 0 || op_mem[i][55:52] == OP_CORE_RESET || op_mem[i][55:52] == OP_APB_RESET) begin
        continue;
      end
      if (int'(op_mem[i][55:52]) >= OP_TIMED_WRITE) begin
        timed_access(i, cycle);
        continue;
      end
      if (pin_cycle > cycle) begin
        late_starts++;
      end
      wait_pin(cycle);
      apb_slot();
      file_access(i);
    end
    access_server_done = 1'b1;
  endtask

  // The access is done in the core in the cycle that takes the inputs of
  // pin cycle 'cycle', timed_offset cycles after the aligned pclk edge.
  task automatic timed_access(input int index, input int cycle);
    int aligned;

    aligned = cycle - timed_offset;
    if (pin_cycle > aligned - ALIGN_LEAD) begin
      report_error($sformatf("apb.hex line %0d: timed access for pin cycle %0d reached in pin cycle %0d, too late",
                             index, cycle, pin_cycle));
    end
    wait_pin(aligned - ALIGN_LEAD);
    align_pclk(traffic_origin + aligned);
    #(APB_DRIVE);
    file_access(index);
  endtask

  task automatic serve_core_resets();
    for (int i = 0; i < op_count; i++) begin
      if (op_mem[i][79:56] == 24'd0 || op_mem[i][55:52] != OP_CORE_RESET) begin
        continue;
      end
      wait_pin(int'(op_mem[i][79:56]));
      #(CLK_DRIVE);
      core_reset_pulse(int'(op_mem[i][31:0]));
    end
    core_reset_server_done = 1'b1;
  endtask

  task automatic serve_apb_resets();
    for (int i = 0; i < op_count; i++) begin
      if (op_mem[i][79:56] == 24'd0 || op_mem[i][55:52] != OP_APB_RESET) begin
        continue;
      end
      wait_pin(int'(op_mem[i][79:56]));
      #(CLK_DRIVE);
      apb_reset_pulse(int'(op_mem[i][31:0]));
    end
    apb_reset_server_done = 1'b1;
  endtask

  initial begin
    wait (traffic_go);
    serve_accesses();
  end

  initial begin
    wait (traffic_go);
    serve_core_resets();
  end

  initial begin
    wait (traffic_go);
    serve_apb_resets();
  end

  // =========================================================================
  // Traffic
  // =========================================================================

  task automatic run_traffic();
    logic [130:0] actual;
    logic [130:0] expected;

    for (int n = 0; n < stim_lines; n++) begin
      wait_pin(n);
      #(CLK_DRIVE);
      drive_line(stim_mem[n]);
      @(negedge clk);
      actual   = {cand_last, cand_valid, cand_data};
      expected = expect_mem[n][130:0];
      if (actual !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH pin cycle %0d: expected last %b valid %b data %h_%h", n,
                   expected[130], expected[129:128], expected[127:64], expected[63:0]);
          $display("                         actual last %b valid %b data %h_%h",
                   actual[130], actual[129:128], actual[127:64], actual[63:0]);
        end
      end
    end
    wait_pin(stim_lines);
    #(CLK_DRIVE);
    drive_idle();
  endtask

  // A case with a racing clear lists one outcome for each cycle in which
  // the clear may act, and one of them must hold for all nine counters.
  task automatic check_counters(input string what);
    string       names [COUNTERS];
    logic [31:0] value [COUNTERS];
    logic [31:0] expected;
    logic        error;
    int          waits;
    bit          done;
    int          matched;

    names = '{"EVENTS", "START_IGNORED", "STRAY_ITEMS", "TRK_BIN_OVERFLOW", "CLU_BIN_OVERFLOW",
              "LINKS_DROPPED", "NEUTRALS_DROPPED", "BANK_CONFLICTS", "SHARED_CLUSTERS"};
    for (int j = 0; j < COUNTERS; j++) begin
      apb_slot();
      apb_transfer(1'b0, REG_COUNTER + 12'(4 * j), 32'd0, value[j], error, waits, done);
      if (done && error !== 1'b0) begin
        report_error($sformatf("%s counter %s: read of 0x%03h gave pslverr", what, names[j],
                               REG_COUNTER + 12'(4 * j)));
      end
    end

    matched = -1;
    for (int k = 0; k < outcomes && matched < 0; k++) begin
      bit same;

      same = 1'b1;
      for (int j = 0; j < COUNTERS; j++) begin
        if (value[j] !== {16'd0, counter_mem[COUNTERS * k + j][15:0]}) begin
          same = 1'b0;
        end
      end
      if (same) begin
        matched = k;
      end
    end

    if (matched < 0) begin
      for (int j = 0; j < COUNTERS; j++) begin
        expected = {16'd0, counter_mem[j][15:0]};
        if (value[j] !== expected) begin
          report_error($sformatf("%s counter %s: read of 0x%03h gave 0x%08h, expected 0x%08h%s", what, names[j],
                                 REG_COUNTER + 12'(4 * j), value[j], expected,
                                 outcomes > 1 ? $sformatf(" (first of %0d outcomes, none match)", outcomes) : ""));
        end
      end
    end else if (outcomes > 1) begin
      $display("%s counters: outcome %0d of %0d", what, matched, outcomes);
    end
  endtask

  // =========================================================================
  // Workload figures
  // =========================================================================

  task automatic workload_figures();
    int interval;
    int latency;
    int events;
    bit uniform;

    events = starts_seen < MAX_EVENTS ? starts_seen : MAX_EVENTS;
    if (events < 2) begin
      report_error($sformatf("workload drove %0d accepted starts, at least 2 are needed", events));
      return;
    end

    interval = 0;
    uniform  = 1'b1;
    for (int k = 1; k < events; k++) begin
      if (start_cycle[k] - start_cycle[k - 1] > interval) begin
        interval = start_cycle[k] - start_cycle[k - 1];
      end
      if (start_cycle[k] - start_cycle[k - 1] != EVENT_INTERVAL) begin
        uniform = 1'b0;
      end
    end
    $display("FIGURE event_interval_cycles %0d", interval);
    if (!uniform) begin
      report_error($sformatf("accepted starts are not every %0d cycles (largest gap %0d)",
                             EVENT_INTERVAL, interval));
    end

    if (lasts_seen != starts_seen) begin
      report_error($sformatf("%0d accepted starts but %0d cand_last pulses", starts_seen, lasts_seen));
    end
    latency = -1;
    for (int k = 0; k < events && k < lasts_seen; k++) begin
      if (last_cycle[k] - start_cycle[k] != LATENCY) begin
        report_error($sformatf("event %0d: start in pin cycle %0d, cand_last in %0d, latency %0d",
                               k, start_cycle[k], last_cycle[k], last_cycle[k] - start_cycle[k]));
      end
      if (last_cycle[k] - start_cycle[k] > latency) begin
        latency = last_cycle[k] - start_cycle[k];
      end
    end
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    $display("workload: %0d events, largest start interval %0d, largest latency %0d",
             events, interval, latency);
  endtask

  // =========================================================================
  // Directed reset checks
  // =========================================================================

  function automatic logic [63:0] make_track(input int pt, input int eta, input int phi, input int quality);
    logic [63:0] word;

    word        = 64'd0;
    word[15:0]  = 16'(pt);
    word[26:16] = 11'(eta);
    word[37:27] = 11'(phi);
    word[51:48] = 4'(quality);
    return word;
  endfunction

  function automatic logic [63:0] make_unlinked(input logic [63:0] track);
    logic [63:0] word;

    word        = 64'd0;
    word[37:0]  = track[37:0];
    word[40:38] = 3'd2;
    return word;
  endfunction

  task automatic drive_start(input int cycle, input logic [127:0] tracks);
    wait_pin(cycle);
    #(CLK_DRIVE);
    trk_start = 1'b1;
    clu_start = 1'b1;
    trk_valid = 2'b11;
    trk_data  = tracks;
    wait_pin(cycle + 1);
    #(CLK_DRIVE);
    drive_idle();
  endtask

  // Outputs from a core reset to the end of the next event's frame
  always @(negedge clk) begin
    if (frame_watch) begin
      if (pin_cycle < frame_start + FRAME_FIRST || pin_cycle > frame_start + LATENCY) begin
        if (cand_valid !== 2'b00 || cand_last !== 1'b0) begin
          report_error($sformatf("core reset: output active in pin cycle %0d, outside the new frame",
                                 pin_cycle));
        end
      end else begin
        if (cand_last !== (pin_cycle == frame_start + LATENCY)) begin
          report_error($sformatf("after core reset: cand_last %b in event cycle %0d", cand_last,
                                 pin_cycle - frame_start));
        end
        if (cand_valid[0] === 1'b1 && frame_count < 4) begin
          frame_seen[frame_count] = cand_data[63:0];
        end
        frame_count += cand_valid[0] === 1'b1 ? 1 : 0;
        if (cand_valid[1] === 1'b1 && frame_count < 4) begin
          frame_seen[frame_count] = cand_data[127:64];
        end
        frame_count += cand_valid[1] === 1'b1 ? 1 : 0;
      end
    end
  end

  // A core reset in the middle of an event's frame drops the event, a start
  // during the reset is ignored, and a later event goes through on the
  // reset configuration.
  task automatic check_event_after_core_reset();
    logic [63:0] track_low;
    logic [63:0] track_high;
    int          first;
    int          start;
    int          reset_at;

    track_low  = make_track(100, 5, -20, 3);
    track_high = make_track(200, 60, 700, 3);

    // Event dropped by the reset
    first    = pin_cycle + 1;
    reset_at = first + FRAME_FIRST + 8;
    start    = reset_at + 24;
    drive_start(first, {track_high, track_low});
    wait_pin(reset_at);
    #(CLK_DRIVE);
    rst_n = 1'b0;

    frame_start = start;
    frame_count = 0;
    frame_watch = 1'b1;
    drive_start(reset_at + 3, {track_high, track_low});
    wait_pin(reset_at + 8);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    drive_start(start, {track_high, track_low});
    wait_pin(start + LATENCY + 8);
    frame_watch = 1'b0;

    if (frame_count != 2) begin
      report_error($sformatf("after core reset: %0d candidates in the frame, expected 2", frame_count));
    end else begin
      if (frame_seen[0] !== make_unlinked(track_low)) begin
        report_error($sformatf("after core reset: first candidate %h, expected %h", frame_seen[0],
                               make_unlinked(track_low)));
      end
      if (frame_seen[1] !== make_unlinked(track_high)) begin
        report_error($sformatf("after core reset: second candidate %h, expected %h", frame_seen[1],
                               make_unlinked(track_high)));
      end
    end

    // Counters restart from the reset
    outcomes = 1;
    for (int j = 0; j < COUNTERS; j++) begin
      counter_mem[j] = {1'b0, j == 0 ? 16'd1 : 16'd0};
    end
    check_counters("after core reset");
  endtask

  // An access while rst_n is low completes with pslverr and leaves no
  // trace. The reset is held until both accesses are done, so one that
  // waits for the core times out.
  task automatic check_access_in_core_reset();
    apb_slot();
    apb_write(REG_WIN_ETA, 32'd71, 1'b0, "before core reset");
    apb_slot();
    apb_read(REG_WIN_ETA, 32'd71, 1'b0, "before core reset");

    @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #(APB_DRIVE);
    apb_write(REG_WIN_PHI, 32'h0AB, 1'b1, "write in core reset");
    apb_slot();
    apb_read(REG_ID, ID_VALUE, 1'b1, "read in core reset");
    repeat (64) @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;

    repeat (RECOVERY_PCLK) @(posedge pclk);
    #(APB_DRIVE);
    apb_read(REG_WIN_PHI, WIN_RESET, 1'b0, "after core reset, write in reset");
    apb_slot();
    apb_read(REG_WIN_ETA, WIN_RESET, 1'b0, "after core reset, programmed value");
    apb_slot();
    apb_read(REG_ID, ID_VALUE, 1'b0, "after core reset");
  endtask

  // Accesses started right after the release of rst_n, at several phases
  // of the release against pclk. In the first pclk cycle the reset flag is
  // still up, so pslverr with no effect is required. Later ones complete
  // either with pslverr and no effect or with OKAY and full effect, and
  // one started RECOVERY_PCLK cycles after the release takes effect.
  task automatic check_access_after_core_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    logic        error;
    int          waits;
    bit          done;
    bit          write;
    int          delay;
    real         phase;
    int          okay_count;
    int          error_count;

    okay_count  = 0;
    error_count = 0;
    for (int k = 0; k < 24; k++) begin
      delay = k < 8 ? 0 : (k - 8) % 8 + 1;
      phase = 0.7 + (k * 7.3 - 19.0 * $floor(k * 7.3 / 19.0));
      write = k % 2 == 0;
      value = 32'(200 + k);

      @(posedge clk);
      #(CLK_DRIVE);
      rst_n = 1'b0;
      repeat (12) @(posedge pclk);
      #(phase);
      rst_n = 1'b1;
      repeat (delay + 1) @(posedge pclk);
      #(APB_DRIVE);
      apb_transfer(write, REG_WIN_PHI, value, rdata, error, waits, done);
      if (done) begin
        if (delay == 0 && error !== 1'b1) begin
          report_error($sformatf("%s in the first pclk cycle after core reset (phase %.1f ns) gave no pslverr",
                                 access_name(write), phase));
        end
        if (error === 1'b1) begin
          error_count++;
        end else begin
          okay_count++;
          if (!write && rdata !== WIN_RESET) begin
            report_error($sformatf("read %0d pclk cycles after core reset: 0x%08h, expected 0x%08h",
                                   delay, rdata, WIN_RESET));
          end
        end
      end

      repeat (RECOVERY_PCLK) @(posedge pclk);
      #(APB_DRIVE);
      if (write && done && error === 1'b0) begin
        apb_read(REG_WIN_PHI, value, 1'b0, $sformatf("write OKAY %0d pclk cycles after core reset", delay));
      end else begin
        apb_read(REG_WIN_PHI, WIN_RESET, 1'b0, $sformatf("access with pslverr %0d pclk cycles after core reset", delay));
      end
      apb_slot();
      apb_write(REG_QUAL_MIN, 32'(k % 15 + 1), 1'b0, "recovered after core reset");
      apb_slot();
      apb_read(REG_QUAL_MIN, 32'(k % 15 + 1), 1'b0, "recovered after core reset");
    end
    $display("accesses after core reset: %0d with pslverr, %0d OKAY", error_count, okay_count);
  endtask

  // A completed write, a short core reset, then a second write: the second
  // must complete OKAY with its effect.
  task automatic check_write_across_core_reset();
    apb_slot();
    apb_write(REG_NEU_ET_MIN, 32'd300, 1'b0, "first write before core reset");
    @(posedge clk);
    #(CLK_DRIVE);
    core_reset_pulse(2);
    repeat (RECOVERY_PCLK) @(posedge pclk);
    #(APB_DRIVE);
    apb_write(REG_NEU_ET_MIN, 32'd301, 1'b0, "second write after core reset");
    apb_slot();
    apb_read(REG_NEU_ET_MIN, 32'd301, 1'b0, "second write after core reset");
  endtask

  // A short core reset that falls inside a write, at several offsets from
  // the request. Whatever the response, the write must leave no value
  // behind: a request in flight at the reset is never taken afterwards, and
  // one taken before it is cleared by it.
  task automatic check_core_reset_in_access();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;
    real         offset;

    for (int k = 0; k < 8; k++) begin
      offset = 2.0 + 5.0 * k;
      apb_slot();
      fork
        apb_transfer(1'b1, REG_WIN_ETA, 32'd99, rdata, error, waits, done);
        begin
          #(offset);
          rst_n = 1'b0;
          #(20.0);
          rst_n = 1'b1;
        end
      join
      repeat (RECOVERY_PCLK) @(posedge pclk);
      #(APB_DRIVE);
      apb_read(REG_WIN_ETA, WIN_RESET, 1'b0,
               $sformatf("write hit by a core reset %.1f ns after its request (pslverr %b)", offset, error));
    end
  endtask

  // A timed APB reset runs beside a transfer of the main sequence. It falls
  // edges pclk edges and offset ns after the request, and rises phase ns
  // after the length-th pclk edge that follows.
  task automatic request_apb_reset(input int edges, input real offset, input int length, input real phase);
    apb_reset_edges  = edges;
    apb_reset_offset = offset;
    apb_reset_length = length;
    apb_reset_phase  = phase;
    apb_reset_busy   = 1'b1;
  endtask

  initial begin
    forever begin
      wait (apb_reset_busy);
      repeat (apb_reset_edges) @(posedge pclk);
      #(apb_reset_offset);
      presetn = 1'b0;
      repeat (apb_reset_length) @(posedge pclk);
      #(apb_reset_phase);
      presetn            = 1'b1;
      apb_reset_released = $realtime;
      apb_reset_busy     = 1'b0;
    end
  end

  // An access during presetn low waits with pready low and then completes
  // normally. The core keeps its configuration through the APB reset.
  task automatic check_access_in_apb_reset();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;
    realtime     released;
    realtime     completed;

    apb_slot();
    apb_write(REG_WIN_ETA, 32'd90, 1'b0, "before APB reset");

    @(posedge clk);
    #(CLK_DRIVE);
    request_apb_reset(0, 0.0, 16, 5.1);
    repeat (3) @(posedge pclk);
    #(APB_DRIVE);
    apb_transfer(1'b1, REG_WIN_PHI, 32'd91, rdata, error, waits, done);
    completed = $realtime;
    if (done && error !== 1'b0) begin
      report_error("write held through APB reset gave pslverr");
    end
    wait (!apb_reset_busy);
    released = apb_reset_released;
    if (done && completed < released) begin
      report_error("write completed while presetn was low");
    end

    apb_slot();
    apb_read(REG_WIN_PHI, 32'd91, 1'b0, "write held through APB reset");
    apb_slot();
    apb_read(REG_WIN_ETA, 32'd90, 1'b0, "configuration kept through APB reset");
    apb_slot();
    apb_read(REG_ID, ID_VALUE, 1'b0, "after APB reset");
  endtask

  // presetn falls at several points of a write. The write completes once,
  // and the accesses after it see their own data, not a stale answer.
  task automatic check_apb_reset_in_access();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;

    for (int k = 0; k < 8; k++) begin
      apb_slot();
      request_apb_reset(k / 2, k % 2 == 0 ? 4.3 : 13.9, 6, APB_DRIVE);
      apb_transfer(1'b1, REG_DR2_MAX, 32'(1000 + k), rdata, error, waits, done);
      if (done && error !== 1'b0) begin
        report_error($sformatf("write with APB reset after %0d pclk cycles gave pslverr", k));
      end
      wait (!apb_reset_busy);

      apb_slot();
      apb_read(REG_DR2_MAX, 32'(1000 + k), 1'b0, $sformatf("APB reset %0d pclk cycles into a write", k));
      apb_slot();
      apb_write(REG_QUAL_MIN, 32'(k + 2), 1'b0, "after APB reset in a write");
      apb_slot();
      apb_read(REG_QUAL_MIN, 32'(k + 2), 1'b0, "after APB reset in a write");
      apb_slot();
      apb_read(REG_ID, ID_VALUE, 1'b0, "after APB reset in a write");
    end
  endtask

  task automatic directed_resets();
    int earlier;

    earlier = errors;
    check_event_after_core_reset();
    check_access_in_core_reset();
    check_access_after_core_reset();
    check_write_across_core_reset();
    check_core_reset_in_access();
    check_access_in_apb_reset();
    check_apb_reset_in_access();
    $display("directed reset checks: %0d errors", errors - earlier);
  endtask

  // =========================================================================
  // Timing of timed accesses
  // =========================================================================

  // A COUNTER_CLEAR write from a pclk edge aligned to clk edge 'base' and
  // start markers in cycle base + d, for each d of the sweep. The clear
  // wins over a count in its own cycle, so EVENTS reads 1 after it exactly
  // when the markers are taken in a later cycle than the clear. The first
  // such d is the clear's core cycle less base, and the inputs of the cycle
  // before it are taken in that core cycle.
  task automatic calibrate_timing();
    logic [31:0] events;
    logic [31:0] ignored;
    logic        error;
    int          waits;
    bit          done;
    bit          failed;
    int          base;
    int          switch_at;
    int          switches;
    logic        previous;

    switch_at = -1;
    switches  = 0;
    previous  = 1'b0;
    for (int d = CAL_FIRST; d <= CAL_LAST; d++) begin
      base = edge_count + ALIGN_LEAD;
      fork
        begin
          align_pclk(base);
          #(APB_DRIVE);
          apb_write(REG_CLEAR, 32'd1, 1'b0, "timing sweep clear");
        end
        begin
          wait (edge_count >= base + d);
          #(CLK_DRIVE);
          trk_start = 1'b1;
          clu_start = 1'b1;
          wait (edge_count >= base + d + 1);
          #(CLK_DRIVE);
          drive_idle();
        end
      join

      apb_slot();
      apb_transfer(1'b0, REG_COUNTER, 32'd0, events, error, waits, done);
      failed = error !== 1'b0 || !done;
      apb_slot();
      apb_transfer(1'b0, REG_COUNTER + 12'd4, 32'd0, ignored, error, waits, done);
      failed |= error !== 1'b0 || !done;
      if (failed || (events !== 32'd0 && events !== 32'd1) || ignored !== 32'd0) begin
        report_error($sformatf("timing sweep, markers %0d cycles after the aligned edge: EVENTS %0d, START_IGNORED %0d%s",
                               d, events, ignored, failed ? ", a read failed" : ""));
      end else if (d == CAL_FIRST && events[0]) begin
        report_error("timing sweep: markers at the first offset were already counted after the clear");
      end else if (events[0] != previous) begin
        switches++;
        switch_at = d;
      end
      previous = events[0];
      wait (edge_count >= base + d + EVENT_INTERVAL + 8);
    end

    if (switches != 1) begin
      report_error($sformatf("timing sweep: %0d switch points in offsets %0d to %0d, expected exactly 1",
                             switches, CAL_FIRST, CAL_LAST));
    end
    timed_offset = switch_at - 1;
    $display("timing sweep: markers from offset %0d counted after the clear, timed accesses aligned %0d cycles ahead",
             switch_at, timed_offset);
  endtask

  // =========================================================================
  // Watchdog
  // =========================================================================

  initial begin
    real limit;

    wait (loaded);
    #1;
    limit = 100000.0 + (stim_lines + 2 * DRAIN_CYCLES) * period_ns * 1.5 + op_count * 4000.0;
    if (test_name == "resets") begin
      limit += 400000.0;
    end
    if (timed_case) begin
      limit += (CAL_LAST - CAL_FIRST + 1) * ((EVENT_INTERVAL + 2 * ALIGN_LEAD) * period_ns + 6 * 200.0);
    end
    #(limit);
    $display("ERROR  watchdog: no verdict after %.0f ns", limit);
    errors++;
    finish_run();
  end

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    stim_lines  = 0;
    op_count    = 0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    drive_idle();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("case=%s", case_dir));
    load_case();
    void'($value$plusargs("promised=%d", promised_run));
    if (promised_run != 0) begin
      load_promised();
    end
    loaded = 1'b1;
    if (errors > 0) begin
      finish_run();
    end

    // Both resets from the start, released in their own domains
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk);
    #(CLK_DRIVE);
    rst_n      = 1'b1;
    core_watch = 1'b1;
    repeat (4) @(posedge pclk);
    #(APB_DRIVE);
    presetn   = 1'b1;
    apb_watch = 1'b1;
    repeat (RECOVERY_PCLK) @(posedge pclk);

    // the sweep leaves events and counts behind, which a core reset clears
    if (timed_case) begin
      calibrate_timing();
      @(posedge clk);
      #(CLK_DRIVE);
      core_reset_pulse(16);
      repeat (RECOVERY_PCLK) @(posedge pclk);
    end

    apb_slot();
    apb_read(REG_ID, ID_VALUE, 1'b0, "after reset");
    setup_ops();

    // Traffic with the case's operations alongside
    traffic_go = 1'b1;
    run_traffic();
    wait (access_server_done && core_reset_server_done && apb_reset_server_done);
    wait_pin(stim_lines + DRAIN_CYCLES);
    $display("traffic done: %0d cycles, %0d output mismatches", stim_lines, mismatches);
    $display("FIGURE cycles %0d", stim_lines);
    if (late_starts > 0) begin
      $display("note: %0d APB operations started after their pin cycle", late_starts);
    end

    apb_slot();
    check_counters("end of traffic");
    if (test_name == "workload") begin
      workload_figures();
    end
    if (test_name == "resets") begin
      directed_resets();
    end
    finish_run();
  end

endmodule
