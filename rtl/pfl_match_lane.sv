// ===========================================================================
// pfl_match_lane.sv : nearest compatible cluster for one track a cycle
// ===========================================================================

module pfl_match_lane
  import pfl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    in_valid,
  input  logic                    in_parity,
  input  logic [3:0]              in_bin,
  input  logic [37:0]             in_track,
  input  logic [3:0]              in_quality,
  input  logic [WINDOW-1:0]       win_valid,
  input  logic [WINDOW-1:0][10:0] win_eta,
  input  logic [WINDOW-1:0][10:0] win_phi,
  input  logic [10:0]             cfg_win_eta,
  input  logic [10:0]             cfg_win_phi,
  input  logic [23:0]             cfg_dr2_max,
  input  logic [3:0]              cfg_qual_min,
  input  logic [BINS-1:0][6:0]    rank_base,
  output logic                    arr_valid,
  output logic                    arr_parity,
  output logic                    arr_link,
  output logic [6:0]              arr_rank,
  output logic [15:0]             arr_pt,
  output logic                    chg_valid,
  output logic                    chg_parity,
  output logic [63:0]             chg_cand
);

  // stage 0 is the pick cycle
  localparam int LAST       = CHARGED_ARRIVAL;
  localparam int LINK_STAGE = 7;
  localparam int RANK_STAGE = 8;

  if (ARRIVE <= RANK_STAGE || ARRIVE >= LAST) begin : g_stage_check
    $error("pfl_match_lane: ARRIVE must lie between the rank stage and CHARGED_ARRIVAL");
  end

  // window part m holds bin b + k - 1 with k = (m - b + 1) mod 3
  function automatic logic [1:0] part_order(input logic [3:0] bin, input int part);
    return 2'((part + 4 - int'(bin) % 3) % 3);
  endfunction

  // ---------------------------------------------------------------------------
  // Valid chain and stage clocks
  // ---------------------------------------------------------------------------

  logic [LAST:0] valid;
  logic [LAST:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST:1] <= '0;
    end else begin
      valid[LAST:1] <= valid[LAST-1:0];
    end
  end

  // each stage loads only behind a valid track
  for (genvar s = 1; s <= LAST; s++) begin : g_gate
    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Track, parity and bin delay
  // ---------------------------------------------------------------------------

  logic [LAST:0][37:0] track;
  logic [LAST:0]       parity;
  logic [6:0][3:0]     bin;

  assign track[0]  = in_track;
  assign parity[0] = in_parity;
  assign bin[0]    = in_bin;

  for (genvar s = 1; s <= LAST; s++) begin : g_carry
    logic [37:0] track_q;
    logic        parity_q;

    always_ff @(posedge stage_clk[s]) begin
      track_q  <= track[s-1];
      parity_q <= parity[s-1];
    end

    assign track[s]  = track_q;
    assign parity[s] = parity_q;
  end

  for (genvar s = 1; s <= 6; s++) begin : g_bin
    logic [3:0] bin_q;

    always_ff @(posedge stage_clk[s]) begin
      bin_q <= bin[s-1];
    end

    assign bin[s] = bin_q;
  end

  // ---------------------------------------------------------------------------
  // Configuration of the track
  // ---------------------------------------------------------------------------

  logic [10:0]      win_eta_1;
  logic [10:0]      win_phi_1;
  logic [10:0]      win_eta_2;
  logic [10:0]      win_phi_2;
  logic [6:0]       qual_ok;
  logic [6:0][23:0] dr2_max;

  assign qual_ok[0] = in_quality >= cfg_qual_min;
  assign dr2_max[0] = cfg_dr2_max;

  always_ff @(posedge stage_clk[1]) begin
    win_eta_1 <= cfg_win_eta;
    win_phi_1 <= cfg_win_phi;
  end

  always_ff @(posedge stage_clk[2]) begin
    win_eta_2 <= win_eta_1;
    win_phi_2 <= win_phi_1;
  end

  for (genvar s = 1; s <= 6; s++) begin : g_config
    logic        qual_ok_q;
    logic [23:0] dr2_max_q;

    always_ff @(posedge stage_clk[s]) begin
      qual_ok_q <= qual_ok[s-1];
      dr2_max_q <= dr2_max[s-1];
    end

    assign qual_ok[s] = qual_ok_q;
    assign dr2_max[s] = dr2_max_q;
  end

  // ---------------------------------------------------------------------------
  // Distance units, stages 1 to 3
  // ---------------------------------------------------------------------------

  // The first stage of each unit is the lane's window register, loaded by
  // the pick. The key is {not near, d2, k}, and far clusters order after
  // every near one.
  logic [WINDOW-1:0]       near;
  logic [WINDOW-1:0][22:0] distance;
  logic [WINDOW-1:0][25:0] leaf_key;

  for (genvar i = 0; i < WINDOW; i++) begin : g_unit
    pfl_dist_unit u_unit (
      .clk_stage1    (stage_clk[1]),
      .clk_stage2    (stage_clk[2]),
      .clk_stage3    (stage_clk[3]),
      .cluster_valid (win_valid[i]),
      .cluster_eta   (win_eta[i]),
      .cluster_phi   (win_phi[i]),
      .track_eta     (track[1][ETA_LSB +: 11]),
      .track_phi     (track[1][PHI_LSB +: 11]),
      .win_eta       (win_eta_2),
      .win_phi       (win_phi_2),
      .near          (near[i]),
      .distance      (distance[i])
    );

    assign leaf_key[i] = {~near[i], distance[i], part_order(bin[3], i / CLU_SLOTS)};
  end

  // ---------------------------------------------------------------------------
  // Minimum search, stages 4 to 6
  // ---------------------------------------------------------------------------

  // The right entry is picked only if it is near and the left one is far
  // or has a larger {d2, k}. Between two far entries the left one is kept,
  // so the d2 of a far entry, which may come from an empty window slot,
  // never steers a pick. Entries of one part are in slot order, and k
  // orders the parts by bin, so ties go to the lowest window index.
  function automatic logic right_smaller(input logic [25:0] right, input logic [25:0] left);
    return !right[25] && (left[25] || right[24:0] < left[24:0]);
  endfunction

  // result {key, pick of the pair, pick within the pair}
  function automatic logic [27:0] smallest_of_four(input logic [3:0][25:0] keys);
    logic        low_pick;
    logic        high_pick;
    logic        top_pick;
    logic [25:0] low_key;
    logic [25:0] high_key;

    low_pick  = right_smaller(keys[1], keys[0]);
    low_key   = low_pick ? keys[1] : keys[0];
    high_pick = right_smaller(keys[3], keys[2]);
    high_key  = high_pick ? keys[3] : keys[2];
    top_pick  = right_smaller(high_key, low_key);
    return top_pick ? {high_key, 1'b1, high_pick} : {low_key, 1'b0, low_pick};
  endfunction

  // stage 4: nine groups of four entries
  logic [8:0][25:0] quad_key;
  logic [8:0][1:0]  quad_index;

  for (genvar g = 0; g < 9; g++) begin : g_quad
    logic [27:0] quad;

    assign quad = smallest_of_four(leaf_key[4*g +: 4]);

    always_ff @(posedge stage_clk[4]) begin
      quad_key[g]   <= quad[27:2];
      quad_index[g] <= quad[1:0];
    end
  end

  // stage 5: entries 0 to 15 and 16 to 31, while entries 32 to 35 wait
  logic [1:0][25:0] half_key;
  logic [1:0][3:0]  half_index;
  logic [25:0]      rest_key;
  logic [1:0]       rest_index;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [27:0] half;

    assign half = smallest_of_four(quad_key[4*h +: 4]);

    always_ff @(posedge stage_clk[5]) begin
      half_key[h]   <= half[27:2];
      half_index[h] <= {half[1:0], quad_index[4*h + int'(half[1:0])]};
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    rest_key   <= quad_key[8];
    rest_index <= quad_index[8];
  end

  // stage 6: both halves, then the rest
  logic        low_pick;
  logic [25:0] low_key;
  logic [4:0]  low_index;
  logic        rest_pick;
  logic [25:0] best_key;
  logic [5:0]  best_index;

  assign low_pick  = right_smaller(half_key[1], half_key[0]);
  assign low_key   = low_pick ? half_key[1] : half_key[0];
  assign low_index = low_pick ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
  assign rest_pick = right_smaller(rest_key, low_key);

  always_ff @(posedge stage_clk[6]) begin
    best_key   <= rest_pick ? rest_key : low_key;
    best_index <= rest_pick ? {4'b1000, rest_index} : {1'b0, low_index};
  end

  // ---------------------------------------------------------------------------
  // Link, rank and results
  // ---------------------------------------------------------------------------

  // DR2_MAX is applied to the winner only. Every near cluster of the
  // smallest d2 shares the outcome, so the link is the same as with the
  // limit tested on each cluster.
  logic       best_linked;
  logic [3:0] best_slot;
  logic [3:0] best_bin;

  assign best_linked = qual_ok[6] && !best_key[25] && ({1'b0, best_key[24:2]} <= dr2_max[6]);

  always_comb begin
    if (best_index >= 6'(2 * CLU_SLOTS)) begin
      best_slot = 4'(best_index - 6'(2 * CLU_SLOTS));
    end else if (best_index >= 6'(CLU_SLOTS)) begin
      best_slot = 4'(best_index - 6'(CLU_SLOTS));
    end else begin
      best_slot = 4'(best_index);
    end
  end

  assign best_bin = bin[6] + {2'd0, best_key[1:0]} - 4'd1;

  logic [LAST:LINK_STAGE]        linked;
  logic [LAST:LINK_STAGE][3:0]   link_bin;
  logic [LAST:LINK_STAGE][3:0]   link_slot;
  logic [ARRIVE:RANK_STAGE][6:0] rank;
  logic [6:0]                    rank_sum;

  assign rank_sum = rank_base[link_bin[LINK_STAGE]] + {3'd0, link_slot[LINK_STAGE]};

  for (genvar s = LINK_STAGE; s <= LAST; s++) begin : g_link
    logic       linked_q;
    logic [3:0] bin_q;
    logic [3:0] slot_q;

    if (s == LINK_STAGE) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        linked_q <= best_linked;
        bin_q    <= best_linked ? best_bin : 4'd0;
        slot_q   <= best_linked ? best_slot : 4'd0;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        linked_q <= linked[s-1];
        bin_q    <= link_bin[s-1];
        slot_q   <= link_slot[s-1];
      end
    end

    assign linked[s]    = linked_q;
    assign link_bin[s]  = bin_q;
    assign link_slot[s] = slot_q;
  end

  for (genvar s = RANK_STAGE; s <= ARRIVE; s++) begin : g_rank
    logic [6:0] rank_q;

    if (s == RANK_STAGE) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        rank_q <= rank_sum;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        rank_q <= rank[s-1];
      end
    end

    assign rank[s] = rank_q;
  end

  assign arr_valid  = valid[ARRIVE];
  assign arr_parity = parity[ARRIVE];
  assign arr_link   = linked[ARRIVE];
  assign arr_rank   = rank[ARRIVE];
  assign arr_pt     = track[ARRIVE][PT_LSB +: 16];

  always_comb begin
    chg_cand                = '0;
    chg_cand[37:0]          = track[LAST];
    chg_cand[TYPE_LSB +: 3] = linked[LAST] ? TYPE_LINKED : TYPE_UNLINKED;
    chg_cand[LINK_LSB +: 8] = {link_bin[LAST], link_slot[LAST]};
  end

  assign chg_valid  = valid[LAST];
  assign chg_parity = parity[LAST];

endmodule
