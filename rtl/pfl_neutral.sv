// ===========================================================================
// pfl_neutral.sv : neutral pass over the cluster store
// ===========================================================================

module pfl_neutral
  import pfl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              pass_close,
  input  logic              pass_parity,
  input  logic [15:0][3:0]  pass_counts,
  input  logic [3:0]        load_next,
  input  logic [1:0][15:0]  cfg_neu_et_min,
  input  logic [1:0]        cutoff,
  output logic [4:0]        pass_closed,
  output logic [1:0]        neu_req,
  output logic [1:0][6:0]   neu_addr,
  input  logic [1:0]        neu_grant,
  input  logic [1:0]        neu_secondary,
  output logic [1:0]        neu_read,
  output logic              neu_read_parity,
  output logic [1:0][3:0]   neu_read_bin,
  output logic [1:0][3:0]   neu_read_slot,
  input  logic [1:0][63:0]  neu_item,
  input  logic [1:0]        rd_valid,
  input  logic [1:0][23:0]  rd_sum,
  input  logic [1:0][7:0]   rd_count,
  output logic [1:0]        neu_valid,
  output logic [1:0]        neu_dud,
  output logic [1:0]        neu_parity,
  output logic [1:0][63:0]  neu_cand,
  output logic [7:0]        inc_neutrals_dropped,
  output logic [1:0]        inc_shared_clusters
);

  // bins 0 to 15 closed, and the sweep's extra bin after them
  localparam logic [4:0] CLOSE_PULSES = 5'(BINS + 1);

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------

  // The first closing pulse of an event opens its pass and takes the bin
  // counts and the parity from the sweep. Bin b is closed once b + 2
  // pulses have been counted.
  logic             open;
  logic             pass_open;
  logic             counts_clk;
  logic [15:0][3:0] counts;
  logic             parity;
  logic [4:0]       closed;
  logic             stop;
  logic [7:0]       held;
  logic [7:0]       granted_total;
  logic [1:0]       reads;
  logic [1:0]       shared;

  assign pass_open = closed != 5'd0;
  assign open      = pass_close & ~pass_open;
  assign stop      = pass_open & cutoff[parity];

  pfl_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (open),
    .test_mode (test_mode),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    counts <= pass_counts;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (open) begin
      parity <= pass_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
    end else if (stop) begin
      closed <= '0;
    end else if (pass_close) begin
      closed <= closed + 5'd1;
    end
  end

  assign pass_closed = closed;

  // Clusters without a grant at event cycle 219 are counted there. Grants
  // are counted by their reads a cycle later and the total held is summed
  // from the registered counts, both to keep the count off the input paths.
  always_comb begin
    held = '0;
    for (int bin = 0; bin < 16; bin++) begin
      held = held + {4'd0, counts[bin]};
    end
  end

  assign reads = {1'b0, neu_read[0]} + {1'b0, neu_read[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_total        <= '0;
      inc_neutrals_dropped <= '0;
    end else begin
      inc_neutrals_dropped <= stop ? held - granted_total - {6'd0, reads} : 8'd0;
      if (open) begin
        granted_total <= '0;
      end else begin
        granted_total <= granted_total + {6'd0, reads};
      end
    end
  end

  assign neu_read_parity = parity;

  // ---------------------------------------------------------------------------
  // Walk of each bank
  // ---------------------------------------------------------------------------

  logic [1:0][3:0] stage_valid;
  logic [1:0][2:0] stage_secondary;
  logic [1:0][3:0] stage_parity;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int OTHER = 1 - bank;

    // current cluster: bin, and index among this bank's clusters of the bin
    logic        walk_valid;
    logic [3:0]  walk_bin;
    logic [2:0]  walk_index;

    logic [15:0] held_mask;
    logic [15:0] opened_mask;
    logic [15:0] mask;
    logic        found;
    logic [3:0]  next_bin;
    logic [3:0]  count;
    logic [2:0]  clusters;
    logic        last;
    logic        bin_closed;
    logic        load_hit;

    // bins holding a cluster of this bank, at the open and in the pass
    for (genvar bin_index = 0; bin_index < 16; bin_index++) begin : g_mask
      assign opened_mask[bin_index] = pass_counts[bin_index] > 4'(bank);
      assign held_mask[bin_index]   = counts[bin_index] > 4'(bank)
                                    && 4'(bin_index) > walk_bin;
    end

    // lowest bin still to walk
    assign mask = open ? opened_mask : held_mask;

    always_comb begin
      found    = 1'b0;
      next_bin = 4'd0;
      for (int position = 15; position >= 0; position--) begin
        if (mask[position]) begin
          found    = 1'b1;
          next_bin = 4'(position);
        end
      end
    end

    assign count    = counts[walk_bin];
    assign clusters = 3'((count + 4'(1 - bank)) >> 1);
    assign last     = walk_index + 3'd1 == clusters;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_valid <= 1'b0;
        walk_bin   <= '0;
        walk_index <= '0;
      end else begin
        if (stop) begin
          walk_valid <= 1'b0;
        end else if (open || (neu_grant[bank] && last)) begin
          walk_valid <= found;
          walk_bin   <= next_bin;
          walk_index <= '0;
        end else if (neu_grant[bank]) begin
          walk_index <= walk_index + 3'd1;
        end
      end
    end

    // The item is read in the next cycle, on the SRAM {parity, bin[0],
    // bank}, which the loader may claim then.
    assign bin_closed = closed >= {1'b0, walk_bin} + 5'd2;
    assign load_hit   = load_next[{walk_bin[0], bank[0]}] && pass_parity == parity;

    assign neu_req[bank]  = walk_valid & bin_closed & ~load_hit & ~stop;
    assign neu_addr[bank] = {walk_bin, walk_index};

    // ------------------------------------------------------------------------
    // Cluster read and sums in flight
    // ------------------------------------------------------------------------

    // The item read is issued from a register one cycle after the grant, so
    // the item and the sums (three cycles after the grant) meet in the next
    // cycle, and the candidate register reaches the formatter at y + B. A
    // secondary sum returns from the other bank in the same cycle.

    logic [3:0][6:0] stage_link;
    logic [24:0]     sum_total;
    logic [8:0]      count_total;
    logic            secondary;
    logic [15:0]     sum;
    logic            sum_large;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[bank]     <= '0;
        stage_secondary[bank] <= '0;
      end else begin
        stage_valid[bank]     <= {stage_valid[bank][2:0], neu_grant[bank]};
        stage_secondary[bank] <= {stage_secondary[bank][1:0], neu_grant[bank] & neu_secondary[bank]};
      end
    end

    assign secondary   = stage_secondary[bank][2];
    assign sum_total   = {1'b0, rd_sum[bank]} + (secondary ? {1'b0, rd_sum[OTHER]} : 25'd0);
    assign count_total = {1'b0, rd_count[bank]} + (secondary ? {1'b0, rd_count[OTHER]} : 9'd0);

    // The next event's pass may open while this one's last grants are in
    // flight, so each grant carries its own parity to the candidate.
    always_ff @(posedge clk) begin
      stage_parity[bank] <= {stage_parity[bank][2:0], parity};
      stage_link <= {stage_link[2:0], walk_bin, walk_index};
      sum        <= sum_total[15:0];
      sum_large  <= sum_total[24:16] != 9'd0;
    end

    assign neu_read[bank]      = stage_valid[bank][0];
    assign neu_read_bin[bank]  = stage_link[0][6:3];
    assign neu_read_slot[bank] = {stage_link[0][2:0], bank[0]};

    assign shared[bank] = stage_valid[bank][2] & (count_total >= 9'd2);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        a_grant_requested : assert (!neu_grant[bank] || neu_req[bank]);
        a_sum_returns     : assert (rd_valid[bank] == (stage_valid[bank][2]
                                                       || (stage_valid[OTHER][2] && stage_secondary[OTHER][2])));
      end
    end

    // ------------------------------------------------------------------------
    // Neutral candidate
    // ------------------------------------------------------------------------

    logic [15:0] et;
    logic [16:0] bound;
    logic        above;

    // a sum of 2^16 or more leaves no neutral
    assign et    = neu_item[bank][15:0];
    assign bound = {1'b0, sum} + {1'b0, cfg_neu_et_min[stage_parity[bank][3]]};
    assign above = ~sum_large & ({1'b0, et} > bound);

    // A grant that ends without a candidate returns its neutral queue
    // entry to the arbiter's credit in the cycle the candidate would have
    // arrived.
    logic done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        neu_valid[bank] <= 1'b0;
        done            <= 1'b0;
      end else begin
        neu_valid[bank] <= stage_valid[bank][3] & above;
        done            <= stage_valid[bank][3];
      end
    end

    assign neu_dud[bank] = done & ~neu_valid[bank];

    // The candidate loads only with a cluster whose item and sum have met,
    // and the formatter takes it only with neu_valid.
    logic        cand_clk;
    logic        parity_q;
    logic [63:0] cand_q;

    pfl_clock_gate u_cand_gate (
      .clk       (clk),
      .enable    (stage_valid[bank][3]),
      .test_mode (test_mode),
      .gated_clk (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      parity_q <= stage_parity[bank][3];
      cand_q   <= {15'd0, stage_link[3], bank[0], TYPE_NEUTRAL, neu_item[bank][37:16], et - sum};
    end

    assign neu_parity[bank] = parity_q;
    assign neu_cand[bank]   = cand_q;

  end

  // shared clusters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_shared_clusters <= '0;
    end else begin
      inc_shared_clusters <= {1'b0, shared[0]} + {1'b0, shared[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every bin closes before the cutoff, and the next event's first pulse
  // comes after it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_close_apart   : assert (!(pass_close && stop));
      a_all_closed    : assert (!stop || closed == CLOSE_PULSES);
      a_close_bound   : assert (!pass_close || closed < CLOSE_PULSES);
      a_open_quiet    : assert (!(open && (neu_read != 2'b00 || cutoff != 2'b00)));
      a_grant_in_pass : assert (neu_grant == 2'b00 || (pass_open && !cutoff[parity]));
    end
  end

  for (genvar bin = 0; bin < 16; bin++) begin : g_check
    always_ff @(posedge clk) begin
      a_count_range : assert (!open || pass_counts[bin] <= 4'(CLU_SLOTS));
    end
  end

endmodule
