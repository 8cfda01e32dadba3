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
  input  logic [1:0]       neu_req,
  input  logic [1:0][7:0]  neu_addr,
  output logic [1:0]       neu_grant,
  output logic [1:0]       op_valid,
  output logic [1:0]       op_write,
  output logic [1:0][7:0]  op_addr,
  output logic [1:0][16:0] op_pt,
  output logic [1:0][1:0]  op_count,
  output logic [1:0]       inc_links_dropped,
  output logic             inc_bank_conflicts
);

  // queue entry: {pair, pt[16:0], addr[7:0]}, pair marks a count of 2
  localparam int ENTRY = 26;

  logic [1:0][1:0] bank_dropped;
  logic [1:0]      bank_conflict;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic [LINK_QUEUE-1:0][ENTRY-1:0] queue;
    logic [3:0]                       head;
    logic [3:0]                       tail;
    logic [4:0]                       fill;

    logic       hit0;
    logic       hit1;
    logic       merge;
    logic       first_valid;
    logic       second_valid;
    logic       first_accept;
    logic       second_accept;
    logic [4:0] total;
    logic       apply;
    logic [1:0] dropped;

    logic [ENTRY-1:0] first_entry;
    logic [ENTRY-1:0] second_entry;
    logic [ENTRY-1:0] apply_entry;

    // link requests of this bank
    assign hit0  = arr_valid[0] & arr_link[0] & (arr_slot[0][0] == bank[0]);
    assign hit1  = arr_valid[1] & arr_link[1] & (arr_slot[1][0] == bank[0]);
    assign merge = hit0 & hit1 & (arr_bin[0] == arr_bin[1]) & (arr_slot[0] == arr_slot[1]);

    assign first_valid  = hit0 | hit1;
    assign second_valid = hit0 & hit1 & ~merge;

    always_comb begin
      if (merge) begin
        first_entry = {1'b1, {1'b0, arr_pt[0]} + {1'b0, arr_pt[1]}, arr_parity, arr_bin[0], arr_slot[0][3:1]};
      end else if (hit0) begin
        first_entry = {1'b0, {1'b0, arr_pt[0]}, arr_parity, arr_bin[0], arr_slot[0][3:1]};
      end else begin
        first_entry = {1'b0, {1'b0, arr_pt[1]}, arr_parity, arr_bin[1], arr_slot[1][3:1]};
      end
    end

    assign second_entry = {1'b0, {1'b0, arr_pt[1]}, arr_parity, arr_bin[1], arr_slot[1][3:1]};

    // append in lane order, dropping at a full queue
    assign first_accept  = first_valid & (fill < LINK_QUEUE[4:0]);
    assign second_accept = second_valid & ({1'b0, fill} + {5'd0, first_accept} < LINK_QUEUE[5:0]);
    assign total         = fill + {4'd0, first_accept} + {4'd0, second_accept};

    always_comb begin
      dropped = 2'd0;
      if (first_valid && !first_accept) begin
        dropped = merge ? 2'd2 : 2'd1;
      end
      if (second_valid && !second_accept) begin
        dropped = dropped + 2'd1;
      end
    end

    assign bank_dropped[bank]  = dropped;
    assign bank_conflict[bank] = second_valid;

    // apply the oldest entry, else grant a neutral read
    assign apply       = (total != 5'd0);
    assign apply_entry = (fill != 5'd0) ? queue[head] : first_entry;

    assign neu_grant[bank] = neu_req[bank] & ~apply;

    assign op_valid[bank] = apply | neu_grant[bank];
    assign op_write[bank] = apply;
    assign op_addr[bank]  = apply ? apply_entry[7:0] : neu_addr[bank];
    assign op_pt[bank]    = apply_entry[24:8];
    assign op_count[bank] = apply_entry[25] ? 2'd2 : 2'd1;

    // queue state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        fill <= '0;
      end else begin
        a_link_queue_bound : assert (total <= LINK_QUEUE[4:0]);
        a_one_driver       : assert (!(apply && neu_grant[bank]));
        head <= head + {3'd0, apply};
        tail <= tail + {3'd0, first_accept} + {3'd0, second_accept};
        fill <= total - {4'd0, apply};
      end
    end

    // queue entries, one clock gate for each
    for (genvar entry = 0; entry < LINK_QUEUE; entry++) begin : g_entry
      logic             entry_clk;
      logic             take_first;
      logic             take_second;
      logic [ENTRY-1:0] stored;

      assign take_first  = first_accept && tail == 4'(entry);
      assign take_second = second_accept && tail + 4'd1 == 4'(entry);

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (take_first || take_second),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= take_first ? first_entry : second_entry;
      end

      assign queue[entry] = stored;
    end

  end

  // dropped tracks and bank conflicts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_links_dropped  <= '0;
      inc_bank_conflicts <= 1'b0;
    end else begin
      inc_links_dropped  <= bank_dropped[0] + bank_dropped[1];
      inc_bank_conflicts <= |bank_conflict;
    end
  end

endmodule
