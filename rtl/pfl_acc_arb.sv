// ===========================================================================
// pfl_acc_arb.sv : link queues and accumulator port arbiter
// ===========================================================================

module pfl_acc_arb
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       arr_valid,
  input  logic             arr_parity,
  input  logic [1:0]       arr_link,
  input  logic [1:0][3:0]  arr_bin,
  input  logic [1:0][3:0]  arr_slot,
  input  logic [1:0][15:0] arr_pt,
  input  logic [1:0]       res_valid,
  input  logic [1:0]       cutoff,
  input  logic [1:0]       neu_req,
  input  logic             neu_read_parity,
  input  logic [1:0][6:0]  neu_addr,
  output logic [1:0]       neu_grant,
  output logic [1:0]       neu_secondary,
  output logic             flags_clear,
  output logic             flags_parity,
  output logic [1:0]       op_valid,
  output logic [1:0]       op_write,
  output logic [1:0]       op_parity,
  output logic [1:0][7:0]  op_addr,
  output logic [1:0][16:0] op_pt,
  output logic [1:0][1:0]  op_count,
  output logic             inc_bank_conflicts
);

  // queue entry: {pair, pt[16:0], parity, addr[7:0]}, pair marks a count of 2
  localparam int ENTRY = 27;

  // ---------------------------------------------------------------------------
  // Flag owner
  // ---------------------------------------------------------------------------

  // The touched and secondary flags hold one event at a time. They are
  // cleared at the cutoff of the event that owns them and pass to the other
  // parity, whose first link arrives at least five cycles later. Updates of
  // the old event that drain after the cutoff are never read again, so they
  // set no flag.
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
  // Secondary flags
  // ---------------------------------------------------------------------------

  // by home bank and bin, for the events of flags_parity
  logic [1:0][BINS-1:0] secondary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      secondary <= '0;
    end else if (flags_clear) begin
      secondary <= '0;
    end else if (arr_parity == flags_parity) begin
      if (overflow) begin
        secondary[second_home][arr_bin[1]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic [1:0][4:0]       total;
  logic [1:0]            apply;
  logic [1:0][ENTRY-1:0] apply_entry;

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
  // Neutral grants
  // ---------------------------------------------------------------------------

  // Free formatter slots at grant + B: two less the charged candidates that
  // are now leaving the lanes. A grant that reads a secondary sum also needs
  // the other bank's port.
  logic [1:0] ready;
  logic       slots_two;
  logic       slots_one;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    assign neu_secondary[bank] = secondary[bank][neu_addr[bank][6:3]];
    assign ready[bank]         = neu_req[bank] & ~apply[bank] & ~(neu_secondary[bank] & apply[1-bank]);
  end

  assign slots_two = res_valid == 2'b00;
  assign slots_one = res_valid == 2'b01 || res_valid == 2'b10;

  assign neu_grant[0] = ready[0] & (slots_two | slots_one);
  assign neu_grant[1] = ready[1]
                      & ((slots_two & ~(neu_grant[0] & (neu_secondary[0] | neu_secondary[1])))
                         | (slots_one & ~neu_grant[0]));

  // ---------------------------------------------------------------------------
  // Accumulator operations
  // ---------------------------------------------------------------------------

  // each bank: its oldest entry, else its own grant's primary sum, else the
  // other bank's grant's secondary sum
  for (genvar bank = 0; bank < 2; bank++) begin : g_op
    localparam int OTHER = 1 - bank;

    logic own_read;
    logic other_read;

    assign own_read   = neu_grant[bank];
    assign other_read = neu_grant[OTHER] & neu_secondary[OTHER];

    always_comb begin
      if (apply[bank]) begin
        op_parity[bank] = apply_entry[bank][8];
        op_addr[bank]   = apply_entry[bank][7:0];
      end else if (own_read) begin
        op_parity[bank] = neu_read_parity;
        op_addr[bank]   = {1'b0, neu_addr[bank]};
      end else begin
        op_parity[bank] = neu_read_parity;
        op_addr[bank]   = {1'b1, neu_addr[OTHER]};
      end
    end

    assign op_valid[bank] = apply[bank] | own_read | other_read;
    assign op_write[bank] = apply[bank];
    assign op_pt[bank]    = apply_entry[bank][25:9];
    assign op_count[bank] = apply_entry[bank][26] ? 2'd2 : 2'd1;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        a_one_operation : assert (32'(apply[bank]) + 32'(own_read) + 32'(other_read) <= 1);
        a_grant_ready   : assert (!neu_grant[bank] || ready[bank]);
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
      a_overflow_room   : assert (!(overflow && total[!second_home] > 5'(LINK_QUEUE)));
      a_links_of_owner  : assert (!first_valid || arr_parity == flags_parity);
      a_reads_of_owner  : assert (neu_grant == 2'b00 || neu_read_parity == flags_parity);
    end
  end

endmodule
