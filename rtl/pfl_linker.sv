// ===========================================================================
// pfl_linker.sv : particle-flow track to cluster linker
// ===========================================================================

module pfl_linker
  import pfl_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [1:0]   trk_valid,
  input  logic         trk_start,
  input  logic [127:0] trk_data,
  input  logic [1:0]   clu_valid,
  input  logic         clu_start,
  input  logic [127:0] clu_data,
  output logic [1:0]   cand_valid,
  output logic         cand_last,
  output logic [127:0] cand_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // The schedule, the window and the issue order are built for two lanes.
  if (LANES != 2) begin : g_lanes_check
    $error("pfl_linker supports LANES = 2 only");
  end

  // Schedule relations. Pair p is picked in ISSUE_START + p, and neutral
  // pair p reaches the formatter in ISSUE_START + LINK_READ + 67 + p + B.
  localparam int LAST_PICK    = ISSUE_START + INPUT_CYCLES - 1;
  localparam int LAST_NEUTRAL = ISSUE_START + LINK_READ + INPUT_CYCLES + 3 + INPUT_CYCLES - 1 + NEUTRAL_DELAY;

  if (ISSUE_START < INPUT_CYCLES + WINDOW_DELAY || ISSUE_START > INPUT_CYCLES + WINDOW_DELAY + 1) begin : g_issue_check
    $error("pfl_linker: the first pick must follow the last window write by one or two cycles");
  end
  if (LAST_PICK > EVENT_INTERVAL + WINDOW_DELAY) begin : g_window_check
    $error("pfl_linker: the last pick must come before the next event's first window write is seen");
  end
  if (LAST_NEUTRAL > FRAME_LAST - 1) begin : g_neutral_check
    $error("pfl_linker: the last neutral pair must reach the formatter inside the frame");
  end
  if (CHARGED_QUEUE < 2 * (FRAME_FIRST - 1 - ISSUE_START - CHARGED_ARRIVAL)) begin : g_charged_check
    $error("pfl_linker: the charged queue must hold what arrives before the frame opens");
  end
  if (ISSUE_START - TRACK_LEAD <= TRK_WRITE_LAST || CLU_FINAL > ISSUE_START) begin : g_store_check
    $error("pfl_linker: the track reads and the pick counts must follow the last store writes");
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  pfl_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  pfl_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [1:0]       trk_valid_q;
  logic             trk_start_q;
  logic [1:0][63:0] trk_data_q;
  logic [1:0]       clu_valid_q;
  logic             clu_start_q;
  logic [1:0][63:0] clu_data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trk_valid_q <= '0;
      trk_start_q <= 1'b0;
      clu_valid_q <= '0;
      clu_start_q <= 1'b0;
    end else begin
      trk_valid_q <= trk_valid;
      trk_start_q <= trk_start;
      clu_valid_q <= clu_valid;
      clu_start_q <= clu_start;
    end
  end

  always_ff @(posedge clk) begin
    trk_data_q <= trk_data;
    clu_data_q <= clu_data;
  end

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [23:0] pwdata_q;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata[23:0];
  end

  // ---------------------------------------------------------------------------
  // Registers and APB
  // ---------------------------------------------------------------------------

  logic                   accept;
  logic                   accept_parity;
  logic                   evt_items;
  logic                   reg_access;
  logic                   reg_write;
  logic [11:0]            reg_addr;
  logic [23:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   reg_error;
  logic [EDGES-1:0][10:0] cfg_edges;
  logic                   link_parity;
  logic [10:0]            cfg_win_eta;
  logic [10:0]            cfg_win_phi;
  logic [23:0]            cfg_dr2_max;
  logic [3:0]             cfg_qual_min;
  logic [1:0][15:0]       cfg_neu_et_min;
  logic [1:0]             inc_trk_overflow;
  logic [1:0]             inc_clu_overflow;
  logic                   inc_bank_conflicts;
  logic [1:0]             inc_links_dropped;
  logic [7:0]             inc_neutrals_dropped;
  logic [1:0]             inc_shared_clusters;
  logic                   mbist_start;
  logic                   mbist_invert;
  logic                   mbist_finish;
  logic [MBIST_MACROS-1:0] mbist_fail;

  pfl_apb_if u_apb_if (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_psel    (psel_q),
    .apb_penable (penable_q),
    .apb_pwrite  (pwrite_q),
    .apb_paddr   (paddr_q),
    .apb_pwdata  (pwdata_q),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  pfl_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .trk_start              (trk_start_q),
    .clu_start              (clu_start_q),
    .trk_valid              (trk_valid_q),
    .clu_valid              (clu_valid_q),
    .accept                 (accept),
    .accept_parity          (accept_parity),
    .evt_items              (evt_items),
    .reg_access             (reg_access),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_error              (reg_error),
    .cfg_edges              (cfg_edges),
    .link_parity            (link_parity),
    .cfg_win_eta            (cfg_win_eta),
    .cfg_win_phi            (cfg_win_phi),
    .cfg_dr2_max            (cfg_dr2_max),
    .cfg_qual_min           (cfg_qual_min),
    .cfg_neu_et_min         (cfg_neu_et_min),
    .inc_trk_overflow       (inc_trk_overflow),
    .inc_clu_overflow       (inc_clu_overflow),
    .inc_links_dropped      (inc_links_dropped),
    .inc_bank_conflicts     (inc_bank_conflicts),
    .inc_neutrals_dropped   (inc_neutrals_dropped),
    .inc_shared_clusters    (inc_shared_clusters),
    .mbist_start            (mbist_start),
    .mbist_invert           (mbist_invert),
    .mbist_finish           (mbist_finish),
    .mbist_fail             (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  // fail bits: track store 2p+h, cluster store 4+4p+h, accumulator 12+b
  mbist_cmd_t              test_cmd;
  logic [MBIST_MACROS-1:0] test_fail;

  pfl_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .start     (mbist_start),
    .invert    (mbist_invert),
    .fail_in   (test_fail),
    .cmd       (test_cmd),
    .finish    (mbist_finish),
    .fail      (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Binning and stores
  // ---------------------------------------------------------------------------

  logic                         evt_start;
  logic                         evt_parity;
  logic [6:0]                   evt_cycle;
  logic [7:0]                   track_total;
  logic                         trk_wr_parity;
  logic [1:0]                   trk_wr_req;
  logic [1:0][5:0]              trk_wr_addr;
  logic [1:0][63:0]             trk_wr_data;
  logic                         trk_rd_parity;
  logic [1:0]                   trk_rd_req;
  logic [5:0]                   trk_rd_addr;
  logic [1:0][63:0]             trk_rd_data;
  logic [1:0][BINS-1:0][3:0]    clu_final;
  logic [BINS-1:0][6:0]         rank_base;
  logic [1:0]                   win_wr_valid;
  logic [1:0][3:0]              win_wr_bin;
  logic [1:0][3:0]              win_wr_slot;
  logic [1:0][21:0]             win_wr_position;
  logic                         clu_wr_parity;
  logic [3:0]                   clu_wr_req;
  logic [3:0][5:0]              clu_wr_addr;
  logic [3:0][63:0]             clu_wr_data;

  pfl_trk_binner u_trk_binner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .evt_start    (evt_start),
    .evt_parity   (evt_parity),
    .evt_items    (evt_items),
    .in_valid     (trk_valid_q),
    .in_item      (trk_data_q),
    .cfg_edges    (cfg_edges),
    .track_total  (track_total),
    .wr_parity    (trk_wr_parity),
    .wr_req       (trk_wr_req),
    .wr_addr      (trk_wr_addr),
    .wr_data      (trk_wr_data),
    .inc_overflow (inc_trk_overflow)
  );

  pfl_clu_binner u_clu_binner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .evt_start       (evt_start),
    .evt_parity      (evt_parity),
    .evt_items       (evt_items),
    .evt_cycle       (evt_cycle),
    .in_valid        (clu_valid_q),
    .in_item         (clu_data_q),
    .cfg_edges       (cfg_edges),
    .clu_final       (clu_final),
    .rank_base       (rank_base),
    .win_wr_valid    (win_wr_valid),
    .win_wr_bin      (win_wr_bin),
    .win_wr_slot     (win_wr_slot),
    .win_wr_position (win_wr_position),
    .wr_parity       (clu_wr_parity),
    .wr_req          (clu_wr_req),
    .wr_addr         (clu_wr_addr),
    .wr_data         (clu_wr_data),
    .inc_overflow    (inc_clu_overflow)
  );

  pfl_track_store u_track_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_parity (trk_wr_parity),
    .wr_req    (trk_wr_req),
    .wr_addr   (trk_wr_addr),
    .wr_data   (trk_wr_data),
    .rd_parity (trk_rd_parity),
    .rd_req    (trk_rd_req),
    .rd_addr   (trk_rd_addr),
    .rd_data   (trk_rd_data),
    .test_cmd  (test_cmd),
    .test_fail (test_fail[3:0])
  );

  // every store write lands before the first read of its event
  clu_write_in_time : assert property (@(posedge clk) disable iff (!core_rst_n)
    |clu_wr_req |-> evt_cycle <= 7'(CLU_WRITE_LAST));
  trk_write_in_time : assert property (@(posedge clk) disable iff (!core_rst_n)
    |trk_wr_req |-> evt_cycle <= 7'(TRK_WRITE_LAST));

  // ---------------------------------------------------------------------------
  // Issue and window array
  // ---------------------------------------------------------------------------

  logic [1:0]                   next_valid;
  logic [1:0][3:0]              next_bin;
  logic [1:0]                   lane_valid;
  logic [1:0][3:0]              lane_bin;
  logic [1:0][37:0]             lane_track;
  logic [1:0][3:0]              lane_quality;
  logic [1:0][WINDOW-1:0]       win_valid;
  logic [1:0][WINDOW-1:0][10:0] win_eta;
  logic [1:0][WINDOW-1:0][10:0] win_phi;

  pfl_sweep u_sweep (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept        (accept),
    .accept_parity (accept_parity),
    .evt_start     (evt_start),
    .evt_parity    (evt_parity),
    .evt_cycle     (evt_cycle),
    .track_total   (track_total),
    .trk_rd_parity (trk_rd_parity),
    .trk_rd_req    (trk_rd_req),
    .trk_rd_addr   (trk_rd_addr),
    .trk_rd_data   (trk_rd_data),
    .next_valid    (next_valid),
    .next_bin      (next_bin),
    .pick_parity   (link_parity),
    .lane_valid    (lane_valid),
    .lane_bin      (lane_bin),
    .lane_track    (lane_track),
    .lane_quality  (lane_quality)
  );

  pfl_window u_window (
    .clk         (clk),
    .test_mode   (test_mode),
    .wr_valid    (win_wr_valid),
    .wr_bin      (win_wr_bin),
    .wr_slot     (win_wr_slot),
    .wr_position (win_wr_position),
    .next_valid  (next_valid),
    .next_bin    (next_bin),
    .pick_parity (link_parity),
    .clu_final   (clu_final),
    .win_valid   (win_valid),
    .win_eta     (win_eta),
    .win_phi     (win_phi)
  );

  // An array write lands at the end of its cycle and is seen by the picks
  // of later cycles. Each event's picks must see every write of its own
  // and none of the next event's.
  logic array_write;
  logic array_pick;

  assign array_write = |win_wr_valid;
  assign array_pick  = |lane_valid;

  window_write_before_pick : assert property (@(posedge clk) disable iff (!core_rst_n)
    array_write |-> evt_cycle < 7'(ISSUE_START));
  window_next_event_unseen : assert property (@(posedge clk) disable iff (!core_rst_n)
    array_write |=> !(array_pick && link_parity != $past(clu_wr_parity)));

  // ---------------------------------------------------------------------------
  // Match lanes
  // ---------------------------------------------------------------------------

  logic [1:0]                   arr_valid;
  logic [1:0]                   arr_parity_lane;
  logic                         arr_parity;
  logic [1:0]                   arr_link;
  logic [1:0][6:0]              arr_rank;
  logic [1:0][15:0]             arr_pt;
  logic [1:0]                   chg_valid;
  logic [1:0]                   chg_parity_lane;
  logic                         chg_parity;
  logic [1:0][63:0]             chg_cand;

  // lane 0 takes track 2p of pair p, lane 1 track 2p + 1
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pfl_match_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .in_valid     (lane_valid[l]),
      .in_parity    (link_parity),
      .in_bin       (lane_bin[l]),
      .in_track     (lane_track[l]),
      .in_quality   (lane_quality[l]),
      .win_valid    (win_valid[l]),
      .win_eta      (win_eta[l]),
      .win_phi      (win_phi[l]),
      .cfg_win_eta  (cfg_win_eta),
      .cfg_win_phi  (cfg_win_phi),
      .cfg_dr2_max  (cfg_dr2_max),
      .cfg_qual_min (cfg_qual_min),
      .rank_base    (rank_base),
      .arr_valid    (arr_valid[l]),
      .arr_parity   (arr_parity_lane[l]),
      .arr_link     (arr_link[l]),
      .arr_rank     (arr_rank[l]),
      .arr_pt       (arr_pt[l]),
      .chg_valid    (chg_valid[l]),
      .chg_parity   (chg_parity_lane[l]),
      .chg_cand     (chg_cand[l])
    );
  end

  // both lanes of a pair carry the same parity, and lane 0 is never idle
  // beside lane 1
  assign arr_parity = arr_parity_lane[0];
  assign chg_parity = chg_parity_lane[0];

  // ---------------------------------------------------------------------------
  // Accumulators, neutrals and output frame
  // ---------------------------------------------------------------------------

  logic                   clu_rd_parity;
  logic [3:0]             clu_rd_req;
  logic [3:0][5:0]        clu_rd_addr;
  logic [3:0][37:0]       clu_rd_item;
  logic                   acc_a_req;
  logic                   acc_a_parity;
  logic [6:0]             acc_a_rank;
  logic [1:0][23:0]       acc_a_sum;
  logic [1:0][7:0]        acc_a_count;
  logic                   acc_b_req;
  logic                   acc_b_parity;
  logic [6:0]             acc_b_rank;
  logic [1:0][23:0]       acc_b_sum;
  logic [1:0][7:0]        acc_b_count;
  logic [1:0]             neu_valid;
  logic [1:0]             neu_parity;
  logic [1:0][63:0]       neu_cand;

  pfl_cluster_store u_cluster_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .wr_parity (clu_wr_parity),
    .wr_req    (clu_wr_req),
    .wr_addr   (clu_wr_addr),
    .wr_data   (clu_wr_data),
    .rd_parity (clu_rd_parity),
    .rd_req    (clu_rd_req),
    .rd_addr   (clu_rd_addr),
    .rd_item   (clu_rd_item),
    .test_cmd  (test_cmd),
    .test_fail (test_fail[11:4])
  );

  // lane k's links go to bank k
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    pfl_acc_bank u_acc_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .evt_start   (evt_start),
      .evt_parity  (evt_parity),
      .link_valid  (arr_valid[b] && arr_link[b]),
      .link_parity (arr_parity),
      .link_rank   (arr_rank[b]),
      .link_pt     (arr_pt[b]),
      .a_req       (acc_a_req),
      .a_parity    (acc_a_parity),
      .a_rank      (acc_a_rank),
      .a_sum       (acc_a_sum[b]),
      .a_count     (acc_a_count[b]),
      .b_req       (acc_b_req),
      .b_parity    (acc_b_parity),
      .b_rank      (acc_b_rank),
      .b_sum       (acc_b_sum[b]),
      .b_count     (acc_b_count[b]),
      .test_cmd    (test_cmd),
      .test_fail   (test_fail[12+b])
    );
  end

  pfl_neutral u_neutral (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .evt_start           (evt_start),
    .evt_parity          (evt_parity),
    .clu_final           (clu_final),
    .cfg_neu_et_min      (cfg_neu_et_min),
    .rd_parity           (clu_rd_parity),
    .rd_req              (clu_rd_req),
    .rd_addr             (clu_rd_addr),
    .rd_item             (clu_rd_item),
    .a_req               (acc_a_req),
    .a_parity            (acc_a_parity),
    .a_rank              (acc_a_rank),
    .a_sum               (acc_a_sum),
    .a_count             (acc_a_count),
    .b_req               (acc_b_req),
    .b_parity            (acc_b_parity),
    .b_rank              (acc_b_rank),
    .b_sum               (acc_b_sum),
    .b_count             (acc_b_count),
    .neu_valid           (neu_valid),
    .neu_parity          (neu_parity),
    .neu_cand            (neu_cand),
    .inc_shared_clusters (inc_shared_clusters)
  );

  pfl_formatter u_formatter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .evt_start            (evt_start),
    .evt_parity           (evt_parity),
    .chg_valid            (chg_valid),
    .chg_parity           (chg_parity),
    .chg_cand             (chg_cand),
    .neu_valid            (neu_valid),
    .neu_parity           (neu_parity),
    .neu_cand             (neu_cand),
    .inc_neutrals_dropped (inc_neutrals_dropped),
    .cand_valid           (cand_valid),
    .cand_last            (cand_last),
    .cand_data            (cand_data)
  );

  // each lane has its own bank, so no link is dropped and none conflicts
  assign inc_links_dropped  = 2'b00;
  assign inc_bank_conflicts = 1'b0;

endmodule
