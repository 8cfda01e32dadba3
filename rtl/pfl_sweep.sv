// ===========================================================================
// pfl_sweep.sv : cluster loader, track issue and bin closing
// ===========================================================================

// The control below runs SWEEP_LEAD cycles ahead of the schedule, so that
// SRAM requests leave from registers and the window is filled in time.
// Each action is then delayed to its own cycle of the schedule.

module pfl_sweep
  import pfl_pkg::*;
#(
  parameter int TAG_W = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       accept,
  input  logic                       accept_parity,
  output logic                       evt_start,
  output logic                       evt_parity,
  output logic [6:0]                 evt_cycle,
  input  logic [BINS-1:0][5:0]       trk_count,
  input  logic [BINS-1:0][3:0]       clu_count,
  output logic                       clu_rd_parity,
  output logic [3:0]                 clu_rd_req,
  output logic [5:0]                 clu_rd_addr,
  output logic [CLU_SLOTS/2-1:0]     win_load,
  output logic                       win_shift,
  output logic                       win_first,
  output logic                       win_enter_half,
  output logic [CLU_SLOTS-1:0]       win_enter_valid,
  output logic [CLU_SLOTS-1:0]       win_first_valid,
  output logic                       trk_rd_parity,
  output logic [1:0]                 trk_rd_req,
  output logic [7:0]                 trk_rd_addr,
  output logic                       link_parity,
  output logic [1:0]                 lane_valid,
  output logic [TAG_W-1:0]           lane_tag,
  input  logic [1:0]                 res_valid,
  input  logic [1:0][63:0]           res_track,
  input  logic [1:0][TAG_W-1:0]      res_tag,
  input  logic [1:0]                 res_linked,
  input  logic [1:0][5:0]            res_index,
  output logic                       pass_close,
  output logic                       pass_parity,
  output logic [BINS-1:0][3:0]       pass_counts,
  output logic [3:0]                 load_next,
  output logic [1:0]                 chg_valid,
  output logic                       chg_parity,
  output logic [1:0][63:0]           chg_cand,
  output logic [1:0]                 pre_valid,
  output logic                       pre_parity,
  output logic [1:0]                 pre_link,
  output logic [1:0][3:0]            pre_bin,
  output logic [1:0][3:0]            pre_slot,
  output logic [1:0]                 arr_valid,
  output logic                       arr_parity,
  output logic [1:0]                 arr_link,
  output logic [1:0][3:0]            arr_bin,
  output logic [1:0][3:0]            arr_slot,
  output logic [1:0][15:0]           arr_pt
);

  // read data three cycles after the request, lane entry with it
  localparam int TRACK_READ     = 3;
  localparam int LAST_BIN       = BINS + 1;

  // a bin closes A + 1 cycles after its last issue cycle
  localparam int CLOSE_DELAY    = SWEEP_LEAD + LANE_ARRIVAL + 1;

  // Charged candidates leave the lanes for the formatter at C, and links
  // reach the arbiter one register later, at A.
  if (CHARGED_ARRIVAL != TRACK_READ + LANE_LATENCY || LANE_ARRIVAL != CHARGED_ARRIVAL + 1) begin : g_arrival_check
    $error("pfl_sweep: the lanes must give C = A - 1");
  end

  function automatic logic [CLU_SLOTS-1:0] slots_below(input logic [3:0] count);
    logic [CLU_SLOTS-1:0] mask;
    for (int s = 0; s < CLU_SLOTS; s++) begin
      mask[s] = 4'(s) < count;
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Event cycle of the newest event
  // ---------------------------------------------------------------------------

  logic [6:0] cycle;
  logic       newest_parity;
  logic       sweep_start;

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

  // the control starts SWEEP_LEAD cycles ahead of schedule cycle LOAD_START
  assign sweep_start = !accept && cycle == 7'(LOAD_START - SWEEP_LEAD - 1);

  // ---------------------------------------------------------------------------
  // Bin counts of the swept event
  // ---------------------------------------------------------------------------

  logic [BINS-1:0][5:0] trk_held;
  logic [BINS-1:0][3:0] clu_held;
  logic                 parity;
  logic                 held_clk;

  pfl_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (sweep_start),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    trk_held <= trk_count;
    clu_held <= clu_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (sweep_start) begin
      parity <= newest_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule control
  // ---------------------------------------------------------------------------

  logic       run;
  logic [2:0] warm;
  logic [4:0] issue_bin;
  logic       issue_run;
  logic [3:0] issue_count;
  logic [3:0] load_pair;
  logic       load_busy;
  logic [2:0] load_count;

  // issue of the current bin
  logic [5:0] tracks;
  logic [4:0] issue_cycles;
  logic [3:0] issue_index;
  logic       issue_last;
  logic [1:0] issue_lanes;

  assign tracks       = issue_bin < 5'(BINS) ? trk_held[issue_bin[3:0]] : 6'd0;
  assign issue_cycles = tracks == 6'd0 ? 5'd1 : 5'((tracks + 6'd1) >> 1);
  assign issue_index  = issue_run ? issue_count : 4'd0;
  assign issue_last   = {1'b0, issue_index} == issue_cycles - 5'd1;
  assign issue_lanes[0] = {1'b0, issue_index, 1'b0} < tracks;
  assign issue_lanes[1] = {1'b0, issue_index, 1'b1} < tracks;

  // loads of the current pair
  logic [3:0] clu_even;
  logic [3:0] clu_odd;
  logic [2:0] load_even;
  logic [2:0] load_odd;
  logic [2:0] load_cycles;
  logic [2:0] load_index;
  logic       load_last;
  logic [3:0] load_banks;

  assign clu_even    = clu_held[{load_pair[2:0], 1'b0}];
  assign clu_odd     = clu_held[{load_pair[2:0], 1'b1}];
  assign load_even   = 3'((clu_even + 4'd1) >> 1);
  assign load_odd    = 3'((clu_odd + 4'd1) >> 1);
  assign load_cycles = load_even > load_odd ? load_even : load_odd;
  assign load_index  = load_busy ? load_count : 3'd0;
  assign load_last   = load_index == load_cycles - 3'd1;

  // bank {bin[0], slot[0]} reads slot 2 * index + slot[0]
  assign load_banks[0] = {load_index, 1'b0} < clu_even;
  assign load_banks[1] = {load_index, 1'b1} < clu_even;
  assign load_banks[2] = {load_index, 1'b0} < clu_odd;
  assign load_banks[3] = {load_index, 1'b1} < clu_odd;

  // Bin b + 1 may start when pair (b + 2) / 2 has loaded. An empty pair
  // loads in no cycle, so it counts as loaded in the cycle it starts.
  logic [3:0] next_pair;
  logic [4:0] pair_first_bin;
  logic       issue_ready;
  logic       pair_bin_started;
  logic       load_start;
  logic       load_empty;
  logic       load_active;
  logic       issue_start;
  logic       issue_active;

  assign next_pair      = 4'((issue_bin + 5'd1) >> 1);
  assign pair_first_bin = {load_pair, 1'b0} - 5'd2;

  always_comb begin
    if (issue_bin == 5'd0) begin
      issue_ready = warm == 3'(ISSUE_START - LOAD_START);
    end else if (issue_bin >= 5'(BINS - 1)) begin
      issue_ready = 1'b1;
    end else begin
      issue_ready = next_pair < load_pair;
    end
  end

  assign pair_bin_started = issue_bin > pair_first_bin
                         || (issue_bin == pair_first_bin && (issue_run || issue_ready));

  assign load_start = run
                   && !load_busy
                   && load_pair < 4'(BINS / 2)
                   && (load_pair == 4'd0 ? warm == 3'd0 : pair_bin_started);
  assign load_empty  = load_cycles == 3'd0;
  assign load_active = load_busy || (load_start && !load_empty);

  assign issue_start = run
                    && !issue_run
                    && (issue_ready
                        || (issue_bin != 5'd0 && next_pair == load_pair && load_start && load_empty));
  assign issue_active = issue_run || issue_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      warm        <= '0;
      issue_bin   <= '0;
      issue_run   <= 1'b0;
      issue_count <= '0;
      load_pair   <= '0;
      load_busy   <= 1'b0;
      load_count  <= '0;
    end else if (sweep_start) begin
      run         <= 1'b1;
      warm        <= '0;
      issue_bin   <= '0;
      issue_run   <= 1'b0;
      issue_count <= '0;
      load_pair   <= '0;
      load_busy   <= 1'b0;
      load_count  <= '0;
    end else begin
      if (warm != 3'(ISSUE_START - LOAD_START)) begin
        warm <= warm + 3'd1;
      end

      if (issue_active) begin
        if (issue_last) begin
          issue_bin   <= issue_bin + 5'd1;
          issue_run   <= 1'b0;
          issue_count <= '0;
          if (issue_bin == 5'(LAST_BIN)) begin
            run <= 1'b0;
          end
        end else begin
          issue_run   <= 1'b1;
          issue_count <= issue_index + 4'd1;
        end
      end

      if (load_active) begin
        if (load_last) begin
          load_busy  <= 1'b0;
          load_count <= '0;
          load_pair  <= load_pair + 4'd1;
        end else begin
          load_busy  <= 1'b1;
          load_count <= load_index + 3'd1;
        end
      end else if (load_start) begin
        load_pair <= load_pair + 4'd1;
      end
    end
  end

  sweep_in_time : assert property (@(posedge clk) sweep_start |-> !run);

  // ---------------------------------------------------------------------------
  // Cluster loads: request, then prefetch write three cycles later
  // ---------------------------------------------------------------------------

  logic       load_valid_1;
  logic       load_parity_1;
  logic [3:0] load_banks_1;
  logic [5:0] load_addr_1;
  logic [2:0]      load_valid_2;
  logic [2:0][2:0] load_index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_1 <= 1'b0;
      load_banks_1 <= '0;
      load_valid_2 <= '0;
    end else begin
      load_valid_1 <= load_active;
      load_banks_1 <= load_active ? load_banks : 4'd0;
      load_valid_2 <= {load_valid_2[1:0], load_valid_1};
    end
  end

  always_ff @(posedge clk) begin
    load_parity_1   <= parity;
    load_addr_1     <= {load_pair[2:0], load_index};
    load_index_2[0]   <= load_addr_1[2:0];
    load_index_2[2:1] <= load_index_2[1:0];
  end

  assign clu_rd_parity = load_parity_1;
  assign clu_rd_req    = load_banks_1;
  assign clu_rd_addr   = load_addr_1;

  for (genvar i = 0; i < CLU_SLOTS / 2; i++) begin : g_load
    assign win_load[i] = load_valid_2[2] && load_index_2[2] == 3'(i);
  end

  // ---------------------------------------------------------------------------
  // Window shifts
  // ---------------------------------------------------------------------------

  // Bin b enters the middle of the window at issue_start(b), when bin b - 2
  // leaves it.
  logic [3:0]      shift_valid;
  logic [3:0][4:0] shift_bin;
  logic [4:0]      enter_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= '0;
    end else begin
      shift_valid <= {shift_valid[2:0], issue_start};
    end
  end

  always_ff @(posedge clk) begin
    shift_bin[0]   <= issue_bin;
    shift_bin[3:1] <= shift_bin[2:0];
  end

  // the shift for the last bin has no bin behind it
  assign enter_bin       = shift_bin[3] + 5'd1;
  assign win_shift       = shift_valid[3] && shift_bin[3] != 5'(LAST_BIN);
  assign win_first       = shift_bin[3] == 5'd0;
  assign win_enter_half  = enter_bin[0];
  assign win_enter_valid = enter_bin < 5'(BINS) ? slots_below(clu_held[enter_bin[3:0]]) : '0;
  assign win_first_valid = slots_below(clu_held[0]);

  // ---------------------------------------------------------------------------
  // Bin closing and neutral pass
  // ---------------------------------------------------------------------------

  // One pulse for each of bins 0 to 16, in event cycle issue_end + A + 1.
  // Bin 16 is the issue cycle after bin 15; bin 17 gives no pulse.
  logic                   bin_done;
  logic [CLOSE_DELAY-1:0] close_delay;

  assign bin_done = issue_active && issue_last && issue_bin <= 5'(BINS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= '0;
    end else begin
      close_delay <= {close_delay[CLOSE_DELAY-2:0], bin_done};
    end
  end

  assign pass_close  = close_delay[CLOSE_DELAY-1];
  assign pass_parity = parity;
  assign pass_counts = clu_held;

  // cluster store requests of the next cycle, of parity pass_parity
  assign load_next = load_active ? load_banks : 4'd0;

  // ---------------------------------------------------------------------------
  // Track reads and lane entry
  // ---------------------------------------------------------------------------

  logic [4:0][1:0] issue_valid;
  logic [4:0]      issue_parity;
  logic [4:0][7:0] issue_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {issue_valid[3:0], issue_active && issue_bin < 5'(BINS) ? issue_lanes : 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    issue_parity[0]   <= parity;
    issue_addr[0]     <= {issue_bin[3:0], issue_index};
    issue_parity[4:1] <= issue_parity[3:0];
    issue_addr[4:1]   <= issue_addr[3:0];
  end

  // stage 1 is the schedule's issue cycle
  assign trk_rd_parity = issue_parity[1];
  assign trk_rd_req    = issue_valid[1];
  assign trk_rd_addr   = issue_addr[1];

  assign link_parity = issue_parity[4];
  assign lane_valid  = issue_valid[4];
  assign lane_tag    = TAG_W'({issue_parity[4], issue_addr[4][7:4]});

  // ---------------------------------------------------------------------------
  // Charged candidates and links
  // ---------------------------------------------------------------------------

  // record: {linked, link, phi, eta, pt}
  localparam int RECORD = 47;

  logic [1:0][RECORD-1:0] record;

  for (genvar l = 0; l < 2; l++) begin : g_result
    logic [1:0] part;
    logic [3:0] slot;
    logic [3:0] bin;

    always_comb begin
      if (res_index[l] >= 6'd24) begin
        part = 2'd2;
        slot = 4'(res_index[l] - 6'd24);
      end else if (res_index[l] >= 6'd12) begin
        part = 2'd1;
        slot = 4'(res_index[l] - 6'd12);
      end else begin
        part = 2'd0;
        slot = 4'(res_index[l]);
      end
    end

    assign bin       = res_tag[l][3:0] + {2'd0, part} - 4'd1;
    assign record[l] = res_linked[l] ? {1'b1, bin, slot, res_track[l][37:0]}
                                     : {1'b0, 8'd0, res_track[l][37:0]};

    always_comb begin
      chg_cand[l]                = '0;
      chg_cand[l][37:0]          = record[l][37:0];
      chg_cand[l][TYPE_LSB +: 3] = record[l][RECORD-1] ? TYPE_LINKED : TYPE_UNLINKED;
      chg_cand[l][LINK_LSB +: 8] = record[l][45:38];
    end

    assign pre_link[l] = record[l][RECORD-1];
    assign pre_bin[l]  = record[l][45:42];
    assign pre_slot[l] = record[l][41:38];
  end

  assign chg_valid  = res_valid;
  assign chg_parity = res_tag[0][TAG_W-1];
  assign pre_valid  = res_valid;
  assign pre_parity = res_tag[0][TAG_W-1];

  // link register: {linked, bin, slot, pt}
  logic       link_clk;
  logic [1:0] link_linked;
  logic [1:0][3:0]  link_bin;
  logic [1:0][3:0]  link_slot;
  logic [1:0][15:0] link_pt;
  logic             link_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_valid <= '0;
    end else begin
      arr_valid <= res_valid;
    end
  end

  pfl_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (|res_valid),
    .test_mode (test_mode),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_parity_q <= pre_parity;
    link_linked   <= pre_link;
    link_bin      <= pre_bin;
    link_slot     <= pre_slot;
    for (int l = 0; l < 2; l++) begin
      link_pt[l] <= res_track[l][PT_LSB +: 16];
    end
  end

  assign arr_parity = link_parity_q;
  assign arr_link   = link_linked;
  assign arr_bin    = link_bin;
  assign arr_slot   = link_slot;
  assign arr_pt     = link_pt;

endmodule
