// ===========================================================================
// pfl_sweep.sv : event timing, track read-ahead and pair issue
// ===========================================================================

module pfl_sweep
  import pfl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 accept,
  input  logic                 accept_parity,
  output logic                 evt_start,
  output logic                 evt_parity,
  output logic [6:0]           evt_cycle,
  input  logic [7:0]           track_total,
  output logic                 trk_rd_parity,
  output logic [1:0]           trk_rd_req,
  output logic [5:0]           trk_rd_addr,
  input  logic [1:0][63:0]     trk_rd_data,
  output logic [1:0]           next_valid,
  output logic [1:0][3:0]      next_bin,
  output logic                 pick_parity,
  output logic [1:0]           lane_valid,
  output logic [1:0][3:0]      lane_bin,
  output logic [1:0][37:0]     lane_track,
  output logic [1:0][3:0]      lane_quality
);

  // read data three cycles after the request, pick one cycle later
  localparam int TRACK_READ = 3;

  if (TRACK_LEAD != TRACK_READ + 1) begin : g_lead_check
    $error("pfl_sweep: TRACK_LEAD must be the track read latency plus the select cycle");
  end

  // ---------------------------------------------------------------------------
  // Event cycle of the newest event
  // ---------------------------------------------------------------------------

  logic [6:0] cycle;
  logic       newest_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle         <= 7'd127;
      newest_parity <= 1'b0;
    end else if (accept) begin
      cycle         <= 7'd2;
      newest_parity <= accept_parity;
    end else if (cycle != 7'd127) begin
      cycle         <= cycle + 7'd1;
    end
  end

  assign evt_start  = accept;
  assign evt_parity = accept_parity;
  assign evt_cycle  = accept ? 7'd1 : cycle;

  // ---------------------------------------------------------------------------
  // Track reads, pair p in ISSUE_START - TRACK_LEAD + p
  // ---------------------------------------------------------------------------

  // The last track write lands in TRK_WRITE_LAST, so track_total is final
  // in the cycle of the first read.
  logic       read_first;
  logic       read_run;
  logic [5:0] read_pair;
  logic [7:0] read_total;
  logic       read_parity;
  logic       now_run;
  logic [5:0] now_pair;
  logic [7:0] now_total;
  logic [1:0] now_lanes;

  assign read_first = !accept && cycle == 7'(ISSUE_START - TRACK_LEAD);

  assign now_run   = read_first ? track_total != 8'd0 : read_run;
  assign now_pair  = read_first ? 6'd0 : read_pair;
  assign now_total = read_first ? track_total : read_total;

  assign now_lanes[0] = now_run;
  assign now_lanes[1] = now_run && {1'b0, now_pair, 1'b1} < now_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run    <= 1'b0;
      read_pair   <= '0;
      read_total  <= '0;
      read_parity <= 1'b0;
    end else begin
      read_run  <= now_run && {1'b0, now_pair, 1'b0} + 8'd2 < now_total;
      read_pair <= now_pair + 6'd1;
      if (read_first) begin
        read_total  <= track_total;
        read_parity <= newest_parity;
      end
    end
  end

  assign trk_rd_parity = read_first ? newest_parity : read_parity;
  assign trk_rd_req    = now_lanes;
  assign trk_rd_addr   = now_pair;

  read_in_order : assert property (@(posedge clk) disable iff (!rst_n) read_first |-> !read_run);

  // ---------------------------------------------------------------------------
  // Read delay, select cycle and pick registers
  // ---------------------------------------------------------------------------

  logic [TRACK_READ:1][1:0] delay_valid;
  logic [TRACK_READ:1]      delay_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid  <= '0;
      delay_parity <= '0;
    end else begin
      delay_valid  <= {delay_valid[TRACK_READ-1:1], now_lanes};
      delay_parity <= {delay_parity[TRACK_READ-1:1], trk_rd_parity};
    end
  end

  // the window decodes next_bin in the select cycle, one before the pick
  for (genvar l = 0; l < 2; l++) begin : g_next
    assign next_valid[l] = delay_valid[TRACK_READ][l];
    assign next_bin[l]   = trk_rd_data[l][TRK_BIN_LSB +: 4];
  end

  logic pick_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      pick_parity <= 1'b0;
    end else begin
      lane_valid  <= next_valid;
      pick_parity <= delay_parity[TRACK_READ];
    end
  end

  pfl_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (|next_valid),
    .test_mode (test_mode),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_bin[l]     <= next_bin[l];
      lane_track[l]   <= trk_rd_data[l][37:0];
      lane_quality[l] <= trk_rd_data[l][QUAL_LSB +: 4];
    end
  end

  // only the last pair of an odd count leaves lane 1 without a track
  pick_lanes : assert property (@(posedge clk) disable iff (!rst_n) lane_valid[1] |-> lane_valid[0]);

endmodule
