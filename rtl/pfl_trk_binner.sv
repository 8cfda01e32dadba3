// ===========================================================================
// pfl_trk_binner.sv : track eta binning and store write queues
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
  output logic [BINS-1:0][5:0]   bin_count,
  output logic                   wr_parity,
  output logic [1:0]             wr_req,
  output logic [1:0][7:0]        wr_addr,
  output logic [1:0][63:0]       wr_data,
  output logic [1:0]             inc_overflow
);

  // queue entry: {bin, slot[4:1], item}
  localparam int ENTRY = 72;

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
  // Stage 2: slots by arrival, low half first
  // ---------------------------------------------------------------------------

  logic [5:0]       count_low;
  logic [5:0]       count_high;
  logic             full_low;
  logic             full_high;
  logic             same_bin;
  logic [1:0]       keep;
  logic [1:0][4:0]  slot;

  assign count_low  = bin_count[item_bin[0]];
  assign full_low   = count_low == 6'(TRK_SLOTS);
  assign same_bin   = item_valid[0] && !full_low && item_bin[0] == item_bin[1];
  assign count_high = bin_count[item_bin[1]] + {5'd0, same_bin};
  assign full_high  = count_high == 6'(TRK_SLOTS);

  assign keep[0] = item_valid[0] && !full_low;
  assign keep[1] = item_valid[1] && !full_high;
  assign slot[0] = count_low[4:0];
  assign slot[1] = count_high[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
      wr_parity <= 1'b0;
    end else if (evt_start) begin
      bin_count <= '0;
      wr_parity <= evt_parity;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        bin_count[b] <= bin_count[b]
                      + {5'd0, keep[0] && item_bin[0] == 4'(b)}
                      + {5'd0, keep[1] && item_bin[1] == 4'(b)};
      end
    end
  end

  assign inc_overflow = {1'b0, item_valid[0] && full_low} + {1'b0, item_valid[1] && full_high};

  // ---------------------------------------------------------------------------
  // Write queue of each SRAM, by slot parity
  // ---------------------------------------------------------------------------

  logic [1:0][ENTRY-1:0] entry_in;

  assign entry_in[0] = {item_bin[0], slot[0][4:1], item[0]};
  assign entry_in[1] = {item_bin[1], slot[1][4:1], item[1]};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [TRK_QUEUE-1:0][ENTRY-1:0] store;
    logic [2:0]                      head;
    logic [2:0]                      tail;
    logic [3:0]                      fill;
    logic [3:0]                      fill_next;
    logic                            hit_low;
    logic                            hit_high;
    logic                            first_valid;
    logic                            second_valid;
    logic [ENTRY-1:0]                first;
    logic                            empty;
    logic [1:0]                      pushes;
    logic [ENTRY-1:0]                out_entry;

    assign hit_low      = keep[0] && slot[0][0] == q[0];
    assign hit_high     = keep[1] && slot[1][0] == q[0];
    assign first_valid  = hit_low || hit_high;
    assign second_valid = hit_low && hit_high;
    assign first        = hit_low ? entry_in[0] : entry_in[1];
    assign empty        = fill == '0;

    // An empty queue passes its first arrival straight to the SRAM.
    assign pushes    = empty ? {1'b0, second_valid} : {1'b0, first_valid} + {1'b0, second_valid};
    assign fill_next = fill + {2'd0, pushes} - {3'd0, !empty};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        fill <= '0;
      end else begin
        head <= head + {2'd0, !empty};
        tail <= tail + {1'b0, pushes};
        fill <= fill_next;
      end
    end

    // The queue's store loads only on a push, behind one clock gate. An
    // empty queue passes its first arrival straight to the SRAM and stores
    // only the second.
    logic store_clk;

    pfl_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (empty ? second_valid : first_valid),
      .test_mode (test_mode),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (empty) begin
        if (second_valid) begin
          store[tail] <= entry_in[1];
        end
      end else begin
        if (first_valid) begin
          store[tail] <= first;
        end
        if (second_valid) begin
          store[tail + 3'd1] <= entry_in[1];
        end
      end
    end

    assign out_entry  = empty ? first : store[head];
    assign wr_req[q]  = !empty || first_valid;
    assign wr_addr[q] = out_entry[ENTRY-1 -: 8];
    assign wr_data[q] = out_entry[63:0];

    queue_bound : assert property (@(posedge clk) disable iff (!rst_n) fill_next <= 4'(TRK_QUEUE));
  end

endmodule
