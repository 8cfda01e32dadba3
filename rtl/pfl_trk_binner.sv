// ===========================================================================
// pfl_trk_binner.sv : track eta binning and compacted store writes
// ===========================================================================

module pfl_trk_binner
  import pfl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   evt_start,
  input  logic                   evt_parity,
  input  logic                   evt_items,
  input  logic [1:0]             in_valid,
  input  logic [1:0][63:0]       in_item,
  input  logic [EDGES-1:0][10:0] cfg_edges,
  output logic [7:0]             track_total,
  output logic                   wr_parity,
  output logic [1:0]             wr_req,
  output logic [1:0][5:0]        wr_addr,
  output logic [1:0][63:0]       wr_data,
  output logic [1:0]             inc_overflow
);

  function automatic logic [3:0] edges_below(input logic [10:0]             eta,
                                             input logic [EDGES-1:0][10:0] edges);
    logic [3:0] count;
    count = '0;
    for (int j = 0; j < EDGES; j++) begin
      count = count + {3'd0, $signed(edges[j]) <= $signed(eta)};
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: bin of each item
  // ---------------------------------------------------------------------------

  logic [1:0]       item_valid;
  logic [1:0][3:0]  item_bin;
  logic [1:0][63:0] item;
  logic             item_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else begin
      item_valid <= in_valid & {2{evt_items}};
    end
  end

  pfl_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (evt_items),
    .test_mode (test_mode),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_bin[0] <= edges_below(in_item[0][ETA_LSB +: 11], cfg_edges);
    item_bin[1] <= edges_below(in_item[1][ETA_LSB +: 11], cfg_edges);
    item       <= in_item;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: bin limit and index by arrival, low half first
  // ---------------------------------------------------------------------------

  logic [BINS-1:0][5:0] bin_count;
  logic [5:0]           count_low;
  logic [5:0]           count_high;
  logic                 full_low;
  logic                 full_high;
  logic                 same_bin;
  logic [1:0]           keep;
  logic [1:0][6:0]      index;

  assign count_low  = bin_count[item_bin[0]];
  assign full_low   = count_low == 6'(TRK_SLOTS);
  assign same_bin   = item_valid[0] && !full_low && item_bin[0] == item_bin[1];
  assign count_high = bin_count[item_bin[1]] + {5'd0, same_bin};
  assign full_high  = count_high == 6'(TRK_SLOTS);

  assign keep[0]  = item_valid[0] && !full_low;
  assign keep[1]  = item_valid[1] && !full_high;
  assign index[0] = track_total[6:0];
  assign index[1] = track_total[6:0] + {6'd0, keep[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count   <= '0;
      track_total <= '0;
      wr_parity   <= 1'b0;
    end else if (evt_start) begin
      bin_count   <= '0;
      track_total <= '0;
      wr_parity   <= evt_parity;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        bin_count[b] <= bin_count[b]
                      + {5'd0, keep[0] && item_bin[0] == 4'(b)}
                      + {5'd0, keep[1] && item_bin[1] == 4'(b)};
      end
      track_total <= track_total + {7'd0, keep[0]} + {7'd0, keep[1]};
    end
  end

  assign inc_overflow = {1'b0, item_valid[0] && full_low} + {1'b0, item_valid[1] && full_high};

  // ---------------------------------------------------------------------------
  // Store writes: track i to SRAM i[0], address i[6:1]
  // ---------------------------------------------------------------------------

  // Two tracks kept in one cycle have consecutive indices, so each SRAM
  // takes at most one of them.
  logic [1:0][63:0] word;

  assign word[0] = {item[0][63:TRK_BIN_LSB+4], item_bin[0], item[0][TRK_BIN_LSB-1:0]};
  assign word[1] = {item[1][63:TRK_BIN_LSB+4], item_bin[1], item[1][TRK_BIN_LSB-1:0]};

  for (genvar h = 0; h < 2; h++) begin : g_write
    logic from_low;

    assign from_low   = keep[0] && index[0][0] == h[0];
    assign wr_req[h]  = from_low || (keep[1] && index[1][0] == h[0]);
    assign wr_addr[h] = from_low ? index[0][6:1] : index[1][6:1];
    assign wr_data[h] = from_low ? word[0] : word[1];
  end

endmodule
