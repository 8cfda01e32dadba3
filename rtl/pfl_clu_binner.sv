// ===========================================================================
// pfl_clu_binner.sv : cluster binning, store queues and window writes
// ===========================================================================

module pfl_clu_binner
  import pfl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      evt_start,
  input  logic                      evt_parity,
  input  logic                      evt_items,
  input  logic [6:0]                evt_cycle,
  input  logic [1:0]                in_valid,
  input  logic [1:0][63:0]          in_item,
  input  logic [EDGES-1:0][10:0]    cfg_edges,
  output logic [1:0][BINS-1:0][3:0] clu_final,
  output logic [BINS-1:0][6:0]      rank_base,
  output logic [1:0]                win_wr_valid,
  output logic [1:0][3:0]           win_wr_bin,
  output logic [1:0][3:0]           win_wr_slot,
  output logic [1:0][21:0]          win_wr_position,
  output logic                      wr_parity,
  output logic [3:0]                wr_req,
  output logic [3:0][5:0]           wr_addr,
  output logic [3:0][63:0]          wr_data,
  output logic [1:0]                inc_overflow
);

  // queue entry: {bin[3:1], slot[3:1], item}
  localparam int ENTRY = 70;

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

  logic [BINS-1:0][3:0] bin_count;
  logic [3:0]       count_low;
  logic [3:0]       count_high;
  logic             full_low;
  logic             full_high;
  logic             same_bin;
  logic [1:0]       keep;
  logic [1:0][3:0]  slot;

  assign count_low  = bin_count[item_bin[0]];
  assign full_low   = count_low == 4'(CLU_SLOTS);
  assign same_bin   = item_valid[0] && !full_low && item_bin[0] == item_bin[1];
  assign count_high = bin_count[item_bin[1]] + {3'd0, same_bin};
  assign full_high  = count_high == 4'(CLU_SLOTS);

  assign keep[0] = item_valid[0] && !full_low;
  assign keep[1] = item_valid[1] && !full_high;
  assign slot[0] = count_low;
  assign slot[1] = count_high;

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
                      + {3'd0, keep[0] && item_bin[0] == 4'(b)}
                      + {3'd0, keep[1] && item_bin[1] == 4'(b)};
      end
    end
  end

  assign inc_overflow = {1'b0, item_valid[0] && full_low} + {1'b0, item_valid[1] && full_high};

  // ---------------------------------------------------------------------------
  // Write queue of each bank, by {bin[0], slot[0]}
  // ---------------------------------------------------------------------------

  logic [1:0][ENTRY-1:0] entry_in;
  logic [1:0][1:0]       bank;

  assign entry_in[0] = {item_bin[0][3:1], slot[0][3:1], item[0]};
  assign entry_in[1] = {item_bin[1][3:1], slot[1][3:1], item[1]};
  assign bank[0]     = {item_bin[0][0], slot[0][0]};
  assign bank[1]     = {item_bin[1][0], slot[1][0]};

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [CLU_QUEUE-1:0][ENTRY-1:0] store;
    logic [1:0]                      head;
    logic [1:0]                      tail;
    logic [2:0]                      fill;
    logic [2:0]                      fill_next;
    logic                            hit_low;
    logic                            hit_high;
    logic                            first_valid;
    logic                            second_valid;
    logic [ENTRY-1:0]                first;
    logic                            empty;
    logic [1:0]                      pushes;
    logic [ENTRY-1:0]                out_entry;

    assign hit_low      = keep[0] && bank[0] == q[1:0];
    assign hit_high     = keep[1] && bank[1] == q[1:0];
    assign first_valid  = hit_low || hit_high;
    assign second_valid = hit_low && hit_high;
    assign first        = hit_low ? entry_in[0] : entry_in[1];
    assign empty        = fill == '0;

    // An empty queue passes its first arrival straight to the SRAM.
    assign pushes    = empty ? {1'b0, second_valid} : {1'b0, first_valid} + {1'b0, second_valid};
    assign fill_next = fill + {1'b0, pushes} - {2'd0, !empty};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        fill <= '0;
      end else begin
        head <= head + {1'b0, !empty};
        tail <= tail + pushes;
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
          store[tail + 2'd1] <= entry_in[1];
        end
      end
    end

    assign out_entry  = empty ? first : store[head];
    assign wr_req[q]  = !empty || first_valid;
    assign wr_addr[q] = out_entry[ENTRY-1 -: 6];
    assign wr_data[q] = out_entry[63:0];

    queue_bound : assert property (@(posedge clk) disable iff (!rst_n) fill_next <= 3'(CLU_QUEUE));
  end

  // ---------------------------------------------------------------------------
  // Counts and rank bases of the event
  // ---------------------------------------------------------------------------

  // base_live[b] counts the kept clusters of bins below b. A base of 128
  // wraps to 0, which only an empty bin 15 can have.
  logic [BINS-1:0][6:0] base_live;
  logic                 final_load;

  assign base_live[0] = '0;

  for (genvar b = 1; b < BINS; b++) begin : g_base
    logic [6:0] base_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else if (evt_start) begin
        base_q <= '0;
      end else begin
        base_q <= base_q
                + {6'd0, keep[0] && item_bin[0] < 4'(b)}
                + {6'd0, keep[1] && item_bin[1] < 4'(b)};
      end
    end

    assign base_live[b] = base_q;
  end

  // the last count update lands in event cycle INPUT_CYCLES + 1
  assign final_load = evt_cycle == 7'(CLU_FINAL - 1);

  for (genvar p = 0; p < 2; p++) begin : g_final
    logic                 final_clk;
    logic [BINS-1:0][3:0] counts;

    pfl_clock_gate u_final_gate (
      .clk       (clk),
      .enable    (final_load && wr_parity == p[0]),
      .test_mode (test_mode),
      .gated_clk (final_clk)
    );

    always_ff @(posedge final_clk) begin
      counts <= bin_count;
    end

    assign clu_final[p] = counts;
  end

  logic base_clk;

  pfl_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (final_load),
    .test_mode (test_mode),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    rank_base <= base_live;
  end

  // ---------------------------------------------------------------------------
  // Window array writes, WINDOW_DELAY cycles after the pins
  // ---------------------------------------------------------------------------

  localparam int WRITE_STAGES = WINDOW_DELAY - 2;

  logic [WRITE_STAGES:0][1:0]       write_valid;
  logic [WRITE_STAGES:0][1:0][3:0]  write_bin;
  logic [WRITE_STAGES:0][1:0][3:0]  write_slot;
  logic [WRITE_STAGES:0][1:0][21:0] write_position;

  assign write_valid[0]       = keep;
  assign write_bin[0]         = item_bin;
  assign write_slot[0]        = slot;
  assign write_position[0][0] = item[0][ETA_LSB +: 22];
  assign write_position[0][1] = item[1][ETA_LSB +: 22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid[WRITE_STAGES:1] <= '0;
    end else begin
      write_valid[WRITE_STAGES:1] <= write_valid[WRITE_STAGES-1:0];
    end
  end

  for (genvar w = 1; w <= WRITE_STAGES; w++) begin : g_write_stage
    logic             stage_clk;
    logic [1:0][3:0]  bin_q;
    logic [1:0][3:0]  slot_q;
    logic [1:0][21:0] position_q;

    pfl_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (|write_valid[w-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bin_q      <= write_bin[w-1];
      slot_q     <= write_slot[w-1];
      position_q <= write_position[w-1];
    end

    assign write_bin[w]      = bin_q;
    assign write_slot[w]     = slot_q;
    assign write_position[w] = position_q;
  end

  assign win_wr_valid    = write_valid[WRITE_STAGES];
  assign win_wr_bin      = write_bin[WRITE_STAGES];
  assign win_wr_slot     = write_slot[WRITE_STAGES];
  assign win_wr_position = write_position[WRITE_STAGES];

endmodule
