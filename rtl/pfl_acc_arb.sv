// ===========================================================================
// pfl_acc_arb.sv : link queues and accumulator port arbiter
// ===========================================================================

module pfl_acc_arb
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       pre_valid,
  input  logic             pre_parity,
  input  logic [1:0]       pre_link,
  input  logic [1:0][3:0]  pre_bin,
  input  logic [1:0][3:0]  pre_slot,
  input  logic [1:0]       arr_valid,
  input  logic             arr_parity,
  input  logic [1:0]       arr_link,
  input  logic [1:0][3:0]  arr_bin,
  input  logic [1:0][3:0]  arr_slot,
  input  logic [1:0][15:0] arr_pt,
  input  logic [1:0]       cutoff,
  input  logic [1:0]       neu_req,
  input  logic             neu_read_parity,
  input  logic [1:0][6:0]  neu_addr,
  input  logic [1:0]       neu_dud,
  input  logic [1:0]       fmt_neutral_out,
  input  logic [5:0]       fmt_neutral_drop,
  output logic [1:0]       neu_grant,
  output logic [1:0]       neu_secondary,
  output logic             flags_clear,
  output logic             flags_parity,
  output logic [1:0]       upd_valid,
  output logic [1:0]       upd_parity,
  output logic [1:0][7:0]  upd_addr,
  output logic [1:0][16:0] upd_pt,
  output logic [1:0][1:0]  upd_count,
  output logic [1:0]       next_valid,
  output logic [1:0]       next_parity,
  output logic [1:0][7:0]  next_addr,
  input  logic [1:0]       upd_reads,
  output logic [1:0]       sum_req,
  output logic             sum_parity,
  output logic [1:0][7:0]  sum_addr,
  output logic             inc_bank_conflicts
);

  // queue entry: {pair, pt[16:0], parity, addr[7:0]}, pair marks a count of 2
  localparam int ENTRY = 27;

  // ---------------------------------------------------------------------------
  // Flag owner
  // ---------------------------------------------------------------------------

  // The touched and secondary flags hold one event at a time. They are
  // cleared at the cutoff of the event that owns them and pass to the other
  // parity, whose first link arrives at least one cycle later. Updates of
  // the old event that drain after the cutoff are never read again, so they
  // set no flag and read no sum.
  assign flags_clear = |cutoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_parity <= 1'b0;
    end else if (flags_clear) begin
      flags_parity <= cutoff[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Arriving links, in lane order
  // ---------------------------------------------------------------------------

  logic [1:0][3:0] fill;

  logic        link0;
  logic        link1;
  logic        merge;
  logic        first_valid;
  logic        first_home;
  logic [3:0]  first_bin;
  logic [2:0]  first_row;
  logic [16:0] first_pt;
  logic        second_valid;
  logic        second_home;
  logic        conflict;
  logic        overflow;
  logic        second_bank;

  assign link0 = arr_valid[0] & arr_link[0];
  assign link1 = arr_valid[1] & arr_link[1];
  assign merge = link0 & link1 & (arr_bin[0] == arr_bin[1]) & (arr_slot[0] == arr_slot[1]);

  assign first_valid  = link0 | link1;
  assign first_home   = link0 ? arr_slot[0][0] : arr_slot[1][0];
  assign first_bin    = link0 ? arr_bin[0] : arr_bin[1];
  assign first_row    = link0 ? arr_slot[0][3:1] : arr_slot[1][3:1];
  assign first_pt     = merge ? {1'b0, arr_pt[0]} + {1'b0, arr_pt[1]}
                      : {1'b0, link0 ? arr_pt[0] : arr_pt[1]};
  assign second_valid = link0 & link1 & ~merge;
  assign second_home  = arr_slot[1][0];

  // A queue gains at most one entry a cycle beyond the one it applies, so
  // it never starts a cycle full and the first entry always finds room.
  // Lane 1's entry finds the home queue full only behind lane 0's, and then
  // goes to the other bank, for the cluster's secondary sum.
  assign conflict    = second_valid & (first_home == second_home);
  assign overflow    = conflict & (fill[second_home] == 4'(LINK_QUEUE - 1));
  assign second_bank = second_home ^ overflow;

  // ---------------------------------------------------------------------------
  // Links of the next cycle, from the lanes one register earlier
  // ---------------------------------------------------------------------------

  logic        pre_link0;
  logic        pre_link1;
  logic        pre_merge;
  logic        pre_first_valid;
  logic        pre_first_home;
  logic [6:0]  pre_first_key;
  logic        pre_second_valid;
  logic        pre_second_home;
  logic        pre_overflow;
  logic        pre_second_bank;
  logic [1:0][4:0] fill_next;

  assign pre_link0 = pre_valid[0] & pre_link[0];
  assign pre_link1 = pre_valid[1] & pre_link[1];
  assign pre_merge = pre_link0 & pre_link1 & (pre_bin[0] == pre_bin[1]) & (pre_slot[0] == pre_slot[1]);

  assign pre_first_valid  = pre_link0 | pre_link1;
  assign pre_first_home   = pre_link0 ? pre_slot[0][0] : pre_slot[1][0];
  assign pre_first_key    = pre_link0 ? {pre_bin[0], pre_slot[0][3:1]} : {pre_bin[1], pre_slot[1][3:1]};
  assign pre_second_valid = pre_link0 & pre_link1 & ~pre_merge;
  assign pre_second_home  = pre_slot[1][0];
  assign pre_overflow     = pre_second_valid & (pre_first_home == pre_second_home)
                          & (fill_next[pre_second_home] == 5'(LINK_QUEUE - 1));
  assign pre_second_bank  = pre_second_home ^ pre_overflow;

  // ---------------------------------------------------------------------------
  // Secondary flags
  // ---------------------------------------------------------------------------

  // one for each cluster, {bin, slot}, for the events of flags_parity
  logic [BINS-1:0][CLU_SLOTS-1:0] secondary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      secondary <= '0;
    end else if (flags_clear) begin
      secondary <= '0;
    end else if (arr_parity == flags_parity && overflow) begin
      secondary[arr_bin[1]][arr_slot[1]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic [1:0][4:0]       total;
  logic [1:0]            apply;
  logic [1:0][ENTRY-1:0] apply_entry;

  // bins with a queued entry of the neutral pass's event, by queue
  logic [1:0][BINS-1:0]  bins_queued;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic [LINK_QUEUE-1:0][ENTRY-1:0] queue;
    logic [3:0]                       head;
    logic [3:0]                       tail;

    logic             take_first;
    logic             take_second;
    logic             first_accept;
    logic             second_accept;
    logic [ENTRY-1:0] first_entry;
    logic [ENTRY-1:0] second_entry;
    logic [ENTRY-1:0] in_first;

    // the address part bit is 1 for an entry away from its home bank
    assign first_entry  = {merge, first_pt, arr_parity, 1'b0, first_bin, first_row};
    assign second_entry = {1'b0, 1'b0, arr_pt[1], arr_parity,
                           overflow, arr_bin[1], arr_slot[1][3:1]};

    assign take_first  = first_valid & (first_home == bank[0]);
    assign take_second = second_valid & (second_bank == bank[0]);

    assign first_accept  = take_first | take_second;
    assign second_accept = take_first & take_second;
    assign in_first      = take_first ? first_entry : second_entry;
    assign total[bank]   = {1'b0, fill[bank]} + {4'd0, first_accept} + {4'd0, second_accept};

    // at most QL - 1 entries between cycles, so the pointers tell the fill
    assign fill[bank]        = tail - head;
    assign fill_next[bank]   = total[bank] - {4'd0, apply[bank]};
    assign apply[bank]       = (head != tail) | first_accept;
    assign apply_entry[bank] = (head != tail) ? queue[head] : in_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
      end else begin
        a_link_queue_bound : assert (total[bank] <= 5'(LINK_QUEUE));
        head <= head + {3'd0, apply[bank]};
        tail <= tail + {3'd0, first_accept} + {3'd0, second_accept};
      end
    end

    // The entry applied in the next cycle is the second of this cycle's
    // queue and appends, or else the first link of the next cycle that
    // this bank takes. Its read decision is registered in the bank.
    logic [ENTRY-1:0] second_in_line;
    logic             pre_take_first;
    logic             pre_take_second;

    always_comb begin
      if (fill[bank] >= 4'd2) begin
        second_in_line = queue[head + 4'd1];
      end else if (fill[bank] == 4'd1) begin
        second_in_line = in_first;
      end else begin
        second_in_line = second_entry;
      end
    end

    assign pre_take_first  = pre_first_valid & (pre_first_home == bank[0]);
    assign pre_take_second = pre_second_valid & (pre_second_bank == bank[0]);

    always_comb begin
      if (total[bank] >= 5'd2) begin
        next_valid[bank]  = 1'b1;
        next_parity[bank] = second_in_line[8];
        next_addr[bank]   = second_in_line[7:0];
      end else begin
        next_valid[bank]  = pre_take_first | pre_take_second;
        next_parity[bank] = pre_parity;
        next_addr[bank]   = pre_take_first ? {1'b0, pre_first_key}
                                           : {pre_overflow, pre_bin[1], pre_slot[1][3:1]};
      end
    end

    // Bins of the entries held at the start of a cycle, for each event
    // parity, registered from the queue's next state so that the grant
    // only selects a bit. No entry of bin b is appended from R_b - 1 on,
    // so the appends of the grant's own cycle need no test.
    logic [LINK_QUEUE-1:0][ENTRY-1:0] queue_next;
    logic [3:0]                       head_next;
    logic [1:0][BINS-1:0]             bins_next;
    logic [1:0][BINS-1:0]             bins_held;

    assign head_next = head + {3'd0, apply[bank]};

    for (genvar entry = 0; entry < LINK_QUEUE; entry++) begin : g_next
      always_comb begin
        if (first_accept && tail == 4'(entry)) begin
          queue_next[entry] = in_first;
        end else if (second_accept && tail + 4'd1 == 4'(entry)) begin
          queue_next[entry] = second_entry;
        end else begin
          queue_next[entry] = queue[entry];
        end
      end
    end

    // The place of an entry behind the read index wraps at 16, so it is
    // taken 4 bits wide before it is compared with the fill.
    always_comb begin
      logic [3:0] place;
      bins_next = '0;
      for (int entry = 0; entry < LINK_QUEUE; entry++) begin
        place = 4'(entry) - head_next;
        if ({1'b0, place} < fill_next[bank]) begin
          bins_next[queue_next[entry][8]][queue_next[entry][6:3]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bins_held <= '0;
      end else begin
        bins_held <= bins_next;
      end
    end

    assign bins_queued[bank] = bins_held[neu_read_parity];

    // queue entries, one clock gate for each
    for (genvar entry = 0; entry < LINK_QUEUE; entry++) begin : g_entry
      logic             entry_clk;
      logic             load_first;
      logic             load_second;
      logic [ENTRY-1:0] stored;

      assign load_first  = first_accept && tail == 4'(entry);
      assign load_second = second_accept && tail + 4'd1 == 4'(entry);

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (load_first || load_second),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= load_first ? in_first : second_entry;
      end

      assign queue[entry] = stored;
    end

  end

  // ---------------------------------------------------------------------------
  // Neutral queue credit
  // ---------------------------------------------------------------------------

  // Free entries of the formatter's neutral queue, less the grants still on
  // their way to it. A grant takes an entry; it comes back when the
  // neutral leaves or is dropped, or when the grant ends without one.
  logic [5:0] credit;
  logic [1:0] grants;
  logic [5:0] returned;

  assign grants   = {1'b0, neu_grant[0]} + {1'b0, neu_grant[1]};
  assign returned = {4'd0, fmt_neutral_out} + fmt_neutral_drop
                  + {5'd0, neu_dud[0]} + {5'd0, neu_dud[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 6'(NEUTRAL_QUEUE);
    end else begin
      a_credit_bound : assert (credit + returned - {4'd0, grants} <= 6'(NEUTRAL_QUEUE));
      credit <= credit + returned - {4'd0, grants};
    end
  end

  // ---------------------------------------------------------------------------
  // Neutral grants
  // ---------------------------------------------------------------------------

  // A grant needs its bank's read port and no queued entry of its bin; one
  // that reads a secondary sum needs the same of the other bank.
  logic [1:0] ready;
  logic       credit_two;
  logic       credit_one;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    logic [3:0] bin;

    assign bin                 = neu_addr[bank][6:3];
    assign neu_secondary[bank] = secondary[bin][{neu_addr[bank][2:0], bank[0]}];
    assign ready[bank]         = neu_req[bank] & ~upd_reads[bank] & ~bins_queued[bank][bin]
                               & ~(neu_secondary[bank] & (upd_reads[1-bank] | bins_queued[1-bank][bin]));
  end

  assign credit_two = credit >= 6'd2;
  assign credit_one = credit == 6'd1;

  assign neu_grant[0] = ready[0] & (credit_two | credit_one);
  assign neu_grant[1] = ready[1]
                      & ((credit_two & ~(neu_grant[0] & (neu_secondary[0] | neu_secondary[1])))
                         | (credit_one & ~neu_grant[0]));

  // ---------------------------------------------------------------------------
  // Accumulator operations
  // ---------------------------------------------------------------------------

  // each bank: its oldest entry as the update, and its own grant's primary
  // sum or the other bank's grant's secondary sum as the sum read
  assign sum_parity = neu_read_parity;

  for (genvar bank = 0; bank < 2; bank++) begin : g_op
    localparam int OTHER = 1 - bank;

    logic own_read;
    logic other_read;

    assign own_read   = neu_grant[bank];
    assign other_read = neu_grant[OTHER] & neu_secondary[OTHER];

    assign upd_valid[bank]  = apply[bank];
    assign upd_parity[bank] = apply_entry[bank][8];
    assign upd_addr[bank]   = apply_entry[bank][7:0];
    assign upd_pt[bank]     = apply_entry[bank][25:9];
    assign upd_count[bank]  = apply_entry[bank][26] ? 2'd2 : 2'd1;

    assign sum_req[bank]  = own_read | other_read;
    assign sum_addr[bank] = own_read ? {1'b0, neu_addr[bank]} : {1'b1, neu_addr[OTHER]};

    always_ff @(posedge clk) begin
      if (rst_n) begin
        a_one_sum_read : assert (!(own_read && other_read));
        a_port_free    : assert (!(sum_req[bank] && upd_reads[bank]));
        a_grant_ready  : assert (!neu_grant[bank] || ready[bank]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank conflicts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_bank_conflicts <= 1'b0;
    end else begin
      inc_bank_conflicts <= conflict;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // An entry sent away from its home queue always finds room, as the other
  // queue then takes this one entry alone.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_overflow_room  : assert (!(overflow && total[!second_home] > 5'(LINK_QUEUE)));
      a_links_of_owner : assert (!first_valid || arr_parity == flags_parity);
      a_reads_of_owner : assert (neu_grant == 2'b00 || neu_read_parity == flags_parity);
    end
  end

endmodule
