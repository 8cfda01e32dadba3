// ===========================================================================
// pfl_regs.sv : event starts, configuration sets and status counters
// ===========================================================================

module pfl_regs
  import pfl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   trk_start,
  input  logic                   clu_start,
  input  logic [1:0]             trk_valid,
  input  logic [1:0]             clu_valid,
  output logic                   accept,
  output logic                   accept_parity,
  output logic                   evt_items,
  input  logic                   reg_access,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [23:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,
  output logic [EDGES-1:0][10:0] cfg_edges,
  input  logic                   link_parity,
  output logic [10:0]            cfg_win_eta,
  output logic [10:0]            cfg_win_phi,
  output logic [23:0]            cfg_dr2_max,
  output logic [3:0]             cfg_qual_min,
  output logic [1:0][15:0]       cfg_neu_et_min,
  input  logic [1:0]             inc_trk_overflow,
  input  logic [1:0]             inc_clu_overflow,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             inc_links_dropped,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   inc_bank_conflicts,
  input  logic [7:0]             inc_neutrals_dropped,
  input  logic [1:0]             inc_shared_clusters,
  output logic                   mbist_start,
  output logic                   mbist_invert,
  input  logic                   mbist_finish,
  input  logic [MBIST_MACROS-1:0] mbist_fail
);

  // ---------------------------------------------------------------------------
  // Event starts
  // ---------------------------------------------------------------------------

  // cycles since the last accepted start, held at EVENT_INTERVAL
  logic [7:0] since;
  logic [5:0] items_left;
  logic       parity;
  logic       running;
  logic       test_busy;

  // no event starts during a memory test run
  assign accept        = trk_start && clu_start && since == 8'(EVENT_INTERVAL) && !test_busy;
  assign accept_parity = parity;
  assign running       = items_left != 6'd0;
  assign evt_items     = accept || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since      <= 8'(EVENT_INTERVAL);
      items_left <= '0;
      parity     <= 1'b0;
    end else if (accept) begin
      since      <= 8'd1;
      items_left <= 6'(INPUT_CYCLES - 1);
      parity     <= !parity;
    end else begin
      if (since != 8'(EVENT_INTERVAL)) begin
        since <= since + 8'd1;
      end
      if (running) begin
        items_left <= items_left - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_COMMIT        = 12'h004;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] ADDR_EDGE          = 12'h040;
  localparam logic [11:0] ADDR_WIN_ETA       = 12'h080;
  localparam logic [11:0] ADDR_WIN_PHI       = 12'h084;
  localparam logic [11:0] ADDR_DR2_MAX       = 12'h088;
  localparam logic [11:0] ADDR_QUAL_MIN      = 12'h08C;
  localparam logic [11:0] ADDR_NEU_ET_MIN    = 12'h090;
  localparam logic [11:0] ADDR_MBIST_CTRL    = 12'h0C0;
  localparam logic [11:0] ADDR_MBIST_STATUS  = 12'h0C4;
  localparam logic [11:0] ADDR_COUNTER       = 12'h100;

  logic                 hit_id;
  logic                 hit_commit;
  logic                 hit_clear;
  logic [EDGES-1:0]     hit_edge;
  logic                 hit_win_eta;
  logic                 hit_win_phi;
  logic                 hit_dr2_max;
  logic                 hit_qual_min;
  logic                 hit_neu_et_min;
  logic                 hit_mbist_ctrl;
  logic                 hit_mbist_status;
  logic [COUNTERS-1:0]  hit_counter;
  logic                 mapped;
  logic                 read_only;
  logic                 write;

  assign hit_id         = reg_addr == ADDR_ID;
  assign hit_commit     = reg_addr == ADDR_COMMIT;
  assign hit_clear      = reg_addr == ADDR_COUNTER_CLEAR;
  assign hit_win_eta    = reg_addr == ADDR_WIN_ETA;
  assign hit_win_phi    = reg_addr == ADDR_WIN_PHI;
  assign hit_dr2_max    = reg_addr == ADDR_DR2_MAX;
  assign hit_qual_min   = reg_addr == ADDR_QUAL_MIN;
  assign hit_neu_et_min = reg_addr == ADDR_NEU_ET_MIN;
  assign hit_mbist_ctrl   = reg_addr == ADDR_MBIST_CTRL;
  assign hit_mbist_status = reg_addr == ADDR_MBIST_STATUS;

  for (genvar i = 0; i < EDGES; i++) begin : g_edge_hit
    assign hit_edge[i] = reg_addr == ADDR_EDGE + 12'(4 * i);
  end

  for (genvar j = 0; j < COUNTERS; j++) begin : g_counter_hit
    assign hit_counter[j] = reg_addr == ADDR_COUNTER + 12'(4 * j);
  end

  logic test_request;
  logic test_refused;

  assign read_only = hit_id || hit_mbist_status || |hit_counter;
  assign mapped    = read_only
                  || hit_mbist_ctrl
                  || hit_commit
                  || hit_clear
                  || |hit_edge
                  || hit_win_eta
                  || hit_win_phi
                  || hit_dr2_max
                  || hit_qual_min
                  || hit_neu_et_min;
  assign reg_error = !mapped || (reg_write && read_only) || test_refused;
  assign write     = reg_access && reg_write && mapped && !read_only;

  // ---------------------------------------------------------------------------
  // Memory test start
  // ---------------------------------------------------------------------------

  // A run may start only with no event in flight: no start accepted in the
  // last LATENCY cycles nor in this one. In the same cycle the event wins
  // and the write is refused.
  localparam int LATENCY = LANES == 1 ? 256 : 224;

  logic [8:0] quiet;
  logic       test_start;
  logic       test_done;

  assign test_request = reg_write && hit_mbist_ctrl && reg_wdata[0];
  assign test_refused = test_request && (accept || test_busy || quiet != 9'(LATENCY + 1));
  assign test_start   = reg_access && test_request && !test_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 9'(LATENCY + 1);
    end else if (accept) begin
      quiet <= 9'd1;
    end else if (quiet != 9'(LATENCY + 1)) begin
      quiet <= quiet + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_busy    <= 1'b0;
      test_done    <= 1'b0;
      mbist_start  <= 1'b0;
      mbist_invert <= 1'b0;
    end else begin
      mbist_start <= test_start;
      if (test_start) begin
        test_busy    <= 1'b1;
        test_done    <= 1'b0;
        mbist_invert <= reg_wdata[1];
      end else if (mbist_finish) begin
        test_busy <= 1'b0;
        test_done <= 1'b1;
      end
    end
  end

  start_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(accept && test_start));

  // ---------------------------------------------------------------------------
  // Programmed set
  // ---------------------------------------------------------------------------

  logic [EDGES-1:0][10:0] prog_edges;
  logic [10:0]            prog_win_eta;
  logic [10:0]            prog_win_phi;
  logic [23:0]            prog_dr2_max;
  logic [3:0]             prog_qual_min;
  logic [15:0]            prog_neu_et_min;

  logic [EDGES+4:0] prog_load;
  logic [EDGES+4:0] prog_clk;

  assign prog_load[EDGES-1:0] = {EDGES{write}} & hit_edge;
  assign prog_load[EDGES]     = write && hit_win_eta;
  assign prog_load[EDGES+1]   = write && hit_win_phi;
  assign prog_load[EDGES+2]   = write && hit_dr2_max;
  assign prog_load[EDGES+3]   = write && hit_qual_min;
  assign prog_load[EDGES+4]   = write && hit_neu_et_min;

  // The gates of the configuration registers are open in reset, so that
  // a reset held low from power-up, with no falling edge, still loads the
  // reset values in two-state simulation.
  for (genvar r = 0; r < EDGES + 5; r++) begin : g_prog_gate
    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    (prog_load[r] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (prog_clk[r])
    );
  end

  for (genvar i = 0; i < EDGES; i++) begin : g_prog_edge
    logic [10:0] value;

    always_ff @(posedge prog_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 11'(-896 + 128 * i);
      end else begin
        value <= reg_wdata[10:0];
      end
    end

    assign prog_edges[i] = value;
  end

  always_ff @(posedge prog_clk[EDGES] or negedge rst_n) begin
    if (!rst_n) begin
      prog_win_eta <= WIN_ETA_RESET;
    end else begin
      prog_win_eta <= reg_wdata[10:0];
    end
  end

  always_ff @(posedge prog_clk[EDGES+1] or negedge rst_n) begin
    if (!rst_n) begin
      prog_win_phi <= WIN_PHI_RESET;
    end else begin
      prog_win_phi <= reg_wdata[10:0];
    end
  end

  always_ff @(posedge prog_clk[EDGES+2] or negedge rst_n) begin
    if (!rst_n) begin
      prog_dr2_max <= DR2_MAX_RESET;
    end else begin
      prog_dr2_max <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge prog_clk[EDGES+3] or negedge rst_n) begin
    if (!rst_n) begin
      prog_qual_min <= QUAL_MIN_RESET;
    end else begin
      prog_qual_min <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge prog_clk[EDGES+4] or negedge rst_n) begin
    if (!rst_n) begin
      prog_neu_et_min <= NEU_ET_MIN_RESET;
    end else begin
      prog_neu_et_min <= reg_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Committed set
  // ---------------------------------------------------------------------------

  logic [EDGES-1:0][10:0] com_edges;
  logic [10:0]            com_win_eta;
  logic [10:0]            com_win_phi;
  logic [23:0]            com_dr2_max;
  logic [3:0]             com_qual_min;
  logic [15:0]            com_neu_et_min;
  logic                   commit;
  logic                   com_clk;

  assign commit = write && hit_commit && reg_wdata[0];

  pfl_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit || !rst_n),
    .test_mode (test_mode),
    .gated_clk (com_clk)
  );

  always_ff @(posedge com_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EDGES; i++) begin
        com_edges[i] <= 11'(-896 + 128 * i);
      end
      com_win_eta    <= WIN_ETA_RESET;
      com_win_phi    <= WIN_PHI_RESET;
      com_dr2_max    <= DR2_MAX_RESET;
      com_qual_min   <= QUAL_MIN_RESET;
      com_neu_et_min <= NEU_ET_MIN_RESET;
    end else begin
      com_edges      <= prog_edges;
      com_win_eta    <= prog_win_eta;
      com_win_phi    <= prog_win_phi;
      com_dr2_max    <= prog_dr2_max;
      com_qual_min   <= prog_qual_min;
      com_neu_et_min <= prog_neu_et_min;
    end
  end

  // ---------------------------------------------------------------------------
  // Active copies
  // ---------------------------------------------------------------------------

  // Binning of an event ends long before the next start, so the edges need
  // one copy. It is used from event cycle 2, and the committed edges, which
  // it copies, serve the first input cycle.
  logic [EDGES-1:0][10:0] act_edges;
  logic                   act_edges_clk;

  pfl_clock_gate u_edges_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .test_mode (test_mode),
    .gated_clk (act_edges_clk)
  );

  always_ff @(posedge act_edges_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EDGES; i++) begin
        act_edges[i] <= 11'(-896 + 128 * i);
      end
    end else begin
      act_edges <= com_edges;
    end
  end

  assign cfg_edges = running ? act_edges : com_edges;

  // link and neutral settings, one copy per event parity
  logic [1:0][10:0] act_win_eta;
  logic [1:0][10:0] act_win_phi;
  logic [1:0][23:0] act_dr2_max;
  logic [1:0][3:0]  act_qual_min;
  logic [1:0][15:0] act_neu_et_min;

  for (genvar p = 0; p < 2; p++) begin : g_active
    logic        copy_clk;
    logic [10:0] win_eta;
    logic [10:0] win_phi;
    logic [23:0] dr2_max;
    logic [3:0]  qual_min;
    logic [15:0] neu_et_min;

    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    ((accept && parity == p[0]) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        win_eta    <= WIN_ETA_RESET;
        win_phi    <= WIN_PHI_RESET;
        dr2_max    <= DR2_MAX_RESET;
        qual_min   <= QUAL_MIN_RESET;
        neu_et_min <= NEU_ET_MIN_RESET;
      end else begin
        win_eta    <= com_win_eta;
        win_phi    <= com_win_phi;
        dr2_max    <= com_dr2_max;
        qual_min   <= com_qual_min;
        neu_et_min <= com_neu_et_min;
      end
    end

    assign act_win_eta[p]    = win_eta;
    assign act_win_phi[p]    = win_phi;
    assign act_dr2_max[p]    = dr2_max;
    assign act_qual_min[p]   = qual_min;
    assign act_neu_et_min[p] = neu_et_min;
  end

  assign cfg_win_eta    = act_win_eta[link_parity];
  assign cfg_win_phi    = act_win_phi[link_parity];
  assign cfg_dr2_max    = act_dr2_max[link_parity];
  assign cfg_qual_min   = act_qual_min[link_parity];
  assign cfg_neu_et_min = act_neu_et_min;

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][7:0]  increment;
  logic [COUNTERS-1:0][15:0] counter;
  logic                      clear;
  logic [2:0]                stray;
  logic                      bank_conflict;

  // The conflict flag crosses the core from the arbiter, so it is
  // registered once more here before it reaches the incrementer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_conflict <= 1'b0;
    end else begin
      bank_conflict <= inc_bank_conflicts;
    end
  end

  assign stray = evt_items ? 3'd0
               : 3'(trk_valid[0]) + 3'(trk_valid[1]) + 3'(clu_valid[0]) + 3'(clu_valid[1]);

  assign increment[CNT_EVENTS]             = 8'(accept);
  assign increment[CNT_START_IGNORED]      = 8'((trk_start || clu_start) && !accept);
  assign increment[CNT_STRAY_ITEMS]        = 8'(stray);
  assign increment[CNT_TRK_BIN_OVERFLOW]   = 8'(inc_trk_overflow);
  assign increment[CNT_CLU_BIN_OVERFLOW]   = 8'(inc_clu_overflow);
  assign increment[CNT_LINKS_DROPPED]      = 8'd0;
  assign increment[CNT_NEUTRALS_DROPPED]   = inc_neutrals_dropped;
  assign increment[CNT_BANK_CONFLICTS]     = 8'(bank_conflict);
  assign increment[CNT_SHARED_CLUSTERS]    = 8'(inc_shared_clusters);

  assign clear = write && hit_clear && reg_wdata[0];

  // Every link is applied, so LINKS_DROPPED keeps its address and reads 0
  // without a register.
  for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
    if (j == CNT_LINKS_DROPPED) begin : g_zero
      assign counter[j] = '0;
    end else begin : g_count
      logic [16:0] sum;

      assign sum = {1'b0, counter[j]} + 17'(increment[j]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          counter[j] <= '0;
        end else if (clear) begin
          counter[j] <= '0;
        end else if (sum[16]) begin
          counter[j] <= 16'hFFFF;
        end else begin
          counter[j] <= sum[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    if (hit_id) begin
      reg_rdata = BLOCK_ID;
    end
    for (int i = 0; i < EDGES; i++) begin
      if (hit_edge[i]) begin
        reg_rdata[10:0] = prog_edges[i];
      end
    end
    if (hit_win_eta) begin
      reg_rdata[10:0] = prog_win_eta;
    end
    if (hit_win_phi) begin
      reg_rdata[10:0] = prog_win_phi;
    end
    if (hit_dr2_max) begin
      reg_rdata[23:0] = prog_dr2_max;
    end
    if (hit_qual_min) begin
      reg_rdata[3:0] = prog_qual_min;
    end
    if (hit_neu_et_min) begin
      reg_rdata[15:0] = prog_neu_et_min;
    end
    if (hit_mbist_status) begin
      reg_rdata[MBIST_MACROS-1:0] = test_done ? mbist_fail : '0;
      reg_rdata[16]               = test_done;
      reg_rdata[17]               = test_busy;
    end
    for (int j = 0; j < COUNTERS; j++) begin
      if (hit_counter[j]) begin
        reg_rdata[15:0] = counter[j];
      end
    end
  end

endmodule
