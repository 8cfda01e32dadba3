// ===========================================================================
// pfl_neutral.sv : neutral pass over the cluster store
// ===========================================================================

module pfl_neutral
  import pfl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              pass_start,
  input  logic              pass_parity,
  input  logic [15:0][3:0]  pass_counts,
  input  logic [1:0][15:0]  cfg_neu_et_min,
  input  logic [1:0]        cutoff,
  output logic [1:0]        neu_req,
  output logic [1:0][7:0]   neu_addr,
  input  logic [1:0]        neu_grant,
  output logic [1:0]        neu_read,
  output logic              neu_read_parity,
  output logic [1:0][3:0]   neu_read_bin,
  output logic [1:0][3:0]   neu_read_slot,
  input  logic [1:0][63:0]  neu_item,
  input  logic [1:0]        rd_valid,
  input  logic [1:0][23:0]  rd_sum,
  input  logic [1:0][7:0]   rd_count,
  output logic [1:0]        neu_valid,
  output logic [1:0]        neu_parity,
  output logic [1:0][63:0]  neu_cand,
  output logic [7:0]        inc_neutrals_dropped,
  output logic [1:0]        inc_shared_clusters
);

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------

  // The pass may grant in its start cycle, while the counts are only on the
  // inputs, so that cycle walks from the inputs and later cycles from the
  // registered copy.

  logic             counts_clk;
  logic [15:0][3:0] counts;
  logic             parity;
  logic             stop;
  logic             current_parity;
  logic             pass_open;
  logic [7:0]       held;
  logic [7:0]       granted_total;
  logic [1:0]       reads;
  logic [1:0]       shared;

  pfl_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (pass_start),
    .test_mode (test_mode),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    counts <= pass_counts;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (pass_start) begin
      parity <= pass_parity;
    end
  end

  assign current_parity = pass_start ? pass_parity : parity;
  assign stop           = cutoff[parity];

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
      pass_open            <= 1'b0;
      granted_total        <= '0;
      inc_neutrals_dropped <= '0;
    end else begin
      inc_neutrals_dropped <= (pass_open && stop) ? held - granted_total - {6'd0, reads} : 8'd0;
      if (pass_start) begin
        pass_open     <= 1'b1;
        granted_total <= '0;
      end else begin
        pass_open     <= pass_open & ~stop;
        granted_total <= granted_total + {6'd0, reads};
      end
    end
  end

  assign neu_read_parity = parity;

  // ---------------------------------------------------------------------------
  // Walk of each bank
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic [15:0] pending;
    logic [2:0]  index;
    logic [15:0] start_mask;
    logic [15:0] mask;
    logic [15:0] first;
    logic [3:0]  bin;
    logic [3:0]  count;
    logic [2:0]  clusters;
    logic [2:0]  slot;
    logic        last;

    // bins holding a cluster of this bank
    for (genvar bin_index = 0; bin_index < 16; bin_index++) begin : g_start
      if (bank == 0) begin : g_even
        assign start_mask[bin_index] = pass_counts[bin_index] != 4'd0;
      end else begin : g_odd
        assign start_mask[bin_index] = pass_counts[bin_index] > 4'd1;
      end
    end

    assign mask = pass_start ? start_mask : pending;
    assign slot = pass_start ? 3'd0 : index;

    // lowest pending bin, one-hot and encoded
    assign first[0] = mask[0];

    for (genvar position = 1; position < 16; position++) begin : g_first
      assign first[position] = mask[position] & ~(|mask[position-1:0]);
    end

    always_comb begin
      bin   = 4'd0;
      count = 4'd0;
      for (int position = 0; position < 16; position++) begin
        bin   = bin | (first[position] ? 4'(position) : 4'd0);
        count = count | (first[position] ? (pass_start ? pass_counts[position] : counts[position]) : 4'd0);
      end
    end

    assign clusters = 3'((count + 4'(1 - bank)) >> 1);
    assign last     = slot + 3'd1 == clusters;

    assign neu_req[bank]  = (mask != 16'd0) & ~stop;
    assign neu_addr[bank] = {current_parity, bin, slot};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
        index   <= '0;
      end else begin
        a_grant_requested : assert (!neu_grant[bank] || neu_req[bank]);
        if (stop) begin
          pending <= '0;
          index   <= '0;
        end else if (neu_grant[bank] && last) begin
          pending <= mask & ~first;
          index   <= '0;
        end else if (neu_grant[bank]) begin
          pending <= mask;
          index   <= slot + 3'd1;
        end else begin
          pending <= mask;
          index   <= slot;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Cluster read and sum in flight
    // ------------------------------------------------------------------------

    // The item read is issued from a register one cycle after the grant, so
    // the item and the sum (three cycles after the grant) meet in the next
    // cycle, and the candidate register reaches the formatter at y + B.

    logic [3:0]      stage_valid;
    logic [3:0][6:0] stage_link;
    logic [15:0]     sum;
    logic            sum_large;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        a_sum_returns : assert (stage_valid[2] == rd_valid[bank]);
        stage_valid <= {stage_valid[2:0], neu_grant[bank]};
      end
    end

    always_ff @(posedge clk) begin
      stage_link <= {stage_link[2:0], bin, slot};
      sum        <= rd_sum[bank][15:0];
      sum_large  <= rd_sum[bank][23:16] != 8'd0;
    end

    assign neu_read[bank]      = stage_valid[0];
    assign neu_read_bin[bank]  = stage_link[0][6:3];
    assign neu_read_slot[bank] = {stage_link[0][2:0], bank[0]};

    assign shared[bank] = stage_valid[2] & (rd_count[bank] >= 8'd2);

    // ------------------------------------------------------------------------
    // Neutral candidate
    // ------------------------------------------------------------------------

    logic [15:0] et;
    logic [16:0] bound;
    logic        above;

    // a sum of 2^16 or more leaves no neutral
    assign et    = neu_item[bank][15:0];
    assign bound = {1'b0, sum} + {1'b0, cfg_neu_et_min[parity]};
    assign above = ~sum_large & ({1'b0, et} > bound);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        neu_valid[bank] <= 1'b0;
      end else begin
        neu_valid[bank] <= stage_valid[3] & above;
      end
    end

    // The candidate loads only with a cluster whose item and sum have met,
    // and the formatter takes it only with neu_valid.
    logic        cand_clk;
    logic        parity_q;
    logic [63:0] cand_q;

    pfl_clock_gate u_cand_gate (
      .clk       (clk),
      .enable    (stage_valid[3]),
      .test_mode (test_mode),
      .gated_clk (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      parity_q <= parity;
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

  // grants only from N0 (the start cycle) to event cycle 218
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_one_pass      : assert (!(pass_start && pass_open));
      a_start_apart   : assert (!(pass_start && cutoff != 2'b00));
      a_start_quiet   : assert (!(pass_start && neu_read != 2'b00));
      a_grant_in_pass : assert (neu_grant == 2'b00 || ((pass_start || pass_open) && !cutoff[current_parity]));
    end
  end

  for (genvar bin = 0; bin < 16; bin++) begin : g_check
    always_ff @(posedge clk) begin
      a_count_range : assert (!pass_start || pass_counts[bin] <= 4'(CLU_SLOTS));
    end
  end

endmodule
