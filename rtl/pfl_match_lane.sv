// ===========================================================================
// pfl_match_lane.sv : nearest compatible cluster for one track a cycle
// ===========================================================================

module pfl_match_lane
  import pfl_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    in_valid,
  input  logic [63:0]             in_track,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [WINDOW-1:0]       win_valid,
  input  logic [WINDOW-1:0][10:0] win_eta,
  input  logic [WINDOW-1:0][10:0] win_phi,
  input  logic [10:0]             cfg_win_eta,
  input  logic [10:0]             cfg_win_phi,
  input  logic [23:0]             cfg_dr2_max,
  input  logic [3:0]              cfg_qual_min,
  output logic                    out_valid,
  output logic [63:0]             out_track,
  output logic [TAG_W-1:0]        out_tag,
  output logic                    out_linked,
  output logic [5:0]              out_index
);

  // ---------------------------------------------------------------------------
  // Valid chain and stage clocks
  // ---------------------------------------------------------------------------

  logic [LANE_LATENCY:0] valid;
  logic [LANE_LATENCY:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LANE_LATENCY:1] <= '0;
    end else begin
      valid[LANE_LATENCY:1] <= valid[LANE_LATENCY-1:0];
    end
  end

  // each stage loads only behind a valid track
  for (genvar s = 1; s <= LANE_LATENCY; s++) begin : g_gate
    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  assign out_valid = valid[LANE_LATENCY];

  // ---------------------------------------------------------------------------
  // Track and tag delay
  // ---------------------------------------------------------------------------

  logic [LANE_LATENCY:0][63:0]      track;
  logic [LANE_LATENCY:0][TAG_W-1:0] tag;

  assign track[0] = in_track;
  assign tag[0]   = in_tag;

  for (genvar s = 1; s <= LANE_LATENCY; s++) begin : g_carry
    logic [63:0]      track_q;
    logic [TAG_W-1:0] tag_q;

    always_ff @(posedge stage_clk[s]) begin
      track_q <= track[s-1];
      tag_q   <= tag[s-1];
    end

    assign track[s] = track_q;
    assign tag[s]   = tag_q;
  end

  assign out_track = track[LANE_LATENCY];
  assign out_tag   = tag[LANE_LATENCY];

  // ---------------------------------------------------------------------------
  // Configuration of the track
  // ---------------------------------------------------------------------------

  logic [10:0]      win_eta_1;
  logic [10:0]      win_phi_1;
  logic [6:0]       qual_ok;
  logic [6:0][23:0] dr2_max;

  assign qual_ok[0] = in_track[QUAL_LSB +: 4] >= cfg_qual_min;
  assign dr2_max[0] = cfg_dr2_max;

  logic [10:0]      win_eta_2;
  logic [10:0]      win_phi_2;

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

  // key is {not near, d2}, and far clusters order after every near one
  logic [WINDOW-1:0]       near;
  logic [WINDOW-1:0][22:0] distance;
  logic [WINDOW-1:0][23:0] leaf_key;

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

    assign leaf_key[i] = {~near[i], distance[i]};
  end

  // ---------------------------------------------------------------------------
  // Minimum search, stages 4 to 6
  // ---------------------------------------------------------------------------

  // The right entry is picked only if it is near and the left one is far
  // or has a larger d2. Between two far entries the left one is kept, so
  // the d2 of a far entry, which may come from an empty window slot, never
  // steers a pick.
  function automatic logic right_smaller(input logic [23:0] right, input logic [23:0] left);
    return !right[23] && (left[23] || right[22:0] < left[22:0]);
  endfunction

  // On equal keys the left (lower index) entry wins, which gives the lowest
  // window index among clusters of equal d2. The result is
  // {key, pick of the pair, pick within the pair}.
  function automatic logic [25:0] smallest_of_four(input logic [3:0][23:0] keys);
    logic        low_pick;
    logic        high_pick;
    logic        top_pick;
    logic [23:0] low_key;
    logic [23:0] high_key;

    low_pick  = right_smaller(keys[1], keys[0]);
    low_key   = low_pick ? keys[1] : keys[0];
    high_pick = right_smaller(keys[3], keys[2]);
    high_key  = high_pick ? keys[3] : keys[2];
    top_pick  = right_smaller(high_key, low_key);
    return top_pick ? {high_key, 1'b1, high_pick} : {low_key, 1'b0, low_pick};
  endfunction

  // stage 4: nine groups of four entries
  logic [8:0][23:0] quad_key;
  logic [8:0][1:0]  quad_index;

  for (genvar g = 0; g < 9; g++) begin : g_quad
    logic [25:0] quad;

    assign quad = smallest_of_four(leaf_key[4*g +: 4]);

    always_ff @(posedge stage_clk[4]) begin
      quad_key[g]   <= quad[25:2];
      quad_index[g] <= quad[1:0];
    end
  end

  // stage 5: entries 0 to 15 and 16 to 31, while entries 32 to 35 wait
  logic [1:0][23:0] half_key;
  logic [1:0][3:0]  half_index;
  logic [23:0]      rest_key;
  logic [1:0]       rest_index;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [25:0] half;

    assign half = smallest_of_four(quad_key[4*h +: 4]);

    always_ff @(posedge stage_clk[5]) begin
      half_key[h]   <= half[25:2];
      half_index[h] <= {half[1:0], quad_index[4*h + int'(half[1:0])]};
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    rest_key   <= quad_key[8];
    rest_index <= quad_index[8];
  end

  // stage 6: both halves, then the rest
  logic        low_pick;
  logic [23:0] low_key;
  logic [4:0]  low_index;
  logic        rest_pick;
  logic [23:0] best_key;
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
  // Compatibility and result, stages 7 to 10
  // ---------------------------------------------------------------------------

  // DR2_MAX is applied to the winner only. Every near cluster of the
  // smallest d2 shares the outcome, so the link is the same as with the
  // limit tested on each cluster.
  logic [LANE_LATENCY:6]      linked;
  logic [LANE_LATENCY:6][5:0] index;

  assign linked[6] = qual_ok[6] && !best_key[23] && ({1'b0, best_key[22:0]} <= dr2_max[6]);
  assign index[6]  = linked[6] ? best_index : 6'd0;

  for (genvar s = 7; s <= LANE_LATENCY; s++) begin : g_result
    logic       linked_q;
    logic [5:0] index_q;

    always_ff @(posedge stage_clk[s]) begin
      linked_q <= linked[s-1];
      index_q  <= index[s-1];
    end

    assign linked[s] = linked_q;
    assign index[s]  = index_q;
  end

  assign out_linked = linked[LANE_LATENCY];
  assign out_index  = index[LANE_LATENCY];

endmodule
