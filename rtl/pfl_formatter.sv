// ===========================================================================
// pfl_formatter.sv : candidate FIFO and output frame
// ===========================================================================

module pfl_formatter
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             evt_start,
  input  logic             evt_parity,
  input  logic [1:0]       arr_valid,
  input  logic             arr_parity,
  input  logic [1:0][63:0] arr_cand,
  input  logic [1:0]       neu_valid,
  input  logic [1:0]       neu_parity,
  input  logic [1:0][63:0] neu_cand,
  output logic [1:0]       cutoff,
  output logic [1:0]       cand_valid,
  output logic             cand_last,
  output logic [127:0]     cand_data,
  output logic [6:0]       inc_candidates_dropped
);

  // entry: {parity, candidate}
  localparam int ENTRY = 65;

  localparam logic [7:0] POP_FIRST  = 8'(FRAME_FIRST - 1);
  localparam logic [7:0] POP_LAST   = 8'(FRAME_LAST - 1);
  localparam logic [7:0] CUTOFF     = 8'(NEUTRAL_LAST + 1);
  localparam logic [7:0] IDLE       = 8'hFF;

  // ---------------------------------------------------------------------------
  // Event cycle of each parity
  // ---------------------------------------------------------------------------

  // The count holds at 255 once an event is past its frame. Events of one
  // parity are at least 256 cycles apart.
  logic [1:0][7:0] event_cycle;
  logic [1:0]      in_frame;
  logic [1:0]      past_frame;
  logic [1:0]      frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cycle <= {IDLE, IDLE};
      cutoff      <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (evt_start && evt_parity == parity[0]) begin
          event_cycle[parity] <= 8'd2;
        end else if (event_cycle[parity] != IDLE) begin
          event_cycle[parity] <= event_cycle[parity] + 8'd1;
        end
        cutoff[parity] <= ~(evt_start && evt_parity == parity[0]) && event_cycle[parity] == CUTOFF - 8'd1;
      end
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign in_frame[parity]   = event_cycle[parity] >= POP_FIRST && event_cycle[parity] <= POP_LAST;
    assign past_frame[parity] = event_cycle[parity] > POP_LAST;
    assign frame_end[parity]  = event_cycle[parity] == POP_LAST;
  end

  // ---------------------------------------------------------------------------
  // Arrivals in order: lane 0, lane 1, bank 0, bank 1
  // ---------------------------------------------------------------------------

  logic [3:0]             source_valid;
  logic [3:0][ENTRY-1:0]  source_entry;
  logic [3:0]             eligible;
  logic [3:0][2:0]        place;
  logic [3:0]             accepted;
  logic [2:0]             arrived;
  logic [2:0]             accepted_count;

  logic [6:0]             fill;
  logic [5:0]             head;
  logic [5:0]             tail;

  assign source_valid    = {neu_valid, arr_valid};
  assign source_entry[0] = {arr_parity, arr_cand[0]};
  assign source_entry[1] = {arr_parity, arr_cand[1]};
  assign source_entry[2] = {neu_parity[0], neu_cand[0]};
  assign source_entry[3] = {neu_parity[1], neu_cand[1]};

  // An arrival past its frame is dropped place it takes a place, so the
  // places of the others follow the eligible ones only.
  always_comb begin
    arrived        = '0;
    accepted_count = '0;
    for (int source = 0; source < 4; source++) begin
      eligible[source] = source_valid[source] & ~past_frame[source_entry[source][64]];
      place[source]   = accepted_count;
      accepted[source] = eligible[source] & ({4'd0, accepted_count} + fill < OUT_FIFO[6:0]);
      accepted_count   = accepted_count + {2'd0, accepted[source]};
      arrived          = arrived + {2'd0, source_valid[source]};
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Four interleaved columns of 16 entries, so each column takes at most one
  // of the four arrivals of a cycle.

  logic [3:0][15:0][ENTRY-1:0] store;
  logic [3:0][ENTRY-1:0]       write_entry;
  logic [3:0]                  write_enable;
  logic [3:0][3:0]             write_row;

  for (genvar column = 0; column < 4; column++) begin : g_write
    logic [1:0] offset;

    assign offset            = 2'(column) - tail[1:0];
    assign write_row[column] = 4'((tail + {4'd0, offset}) >> 2);

    always_comb begin
      write_enable[column] = 1'b0;
      write_entry[column]  = source_entry[0];
      for (int source = 0; source < 4; source++) begin
        if (accepted[source] && place[source][1:0] == offset) begin
          write_enable[column] = 1'b1;
          write_entry[column]  = source_entry[source];
        end
      end
    end

    // one clock gate for each entry
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic             entry_clk;
      logic [ENTRY-1:0] entry;

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[column] && write_row[column] == 4'(row)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_entry[column];
      end

      assign store[column][row] = entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the FIFO, with the bypass
  // ---------------------------------------------------------------------------

  // An arrival can leave in its own cycle, so the head may come straight
  // from the arrivals.

  logic [3:0][ENTRY-1:0] column_head;
  logic [ENTRY-1:0]      stored_first;
  logic [ENTRY-1:0]      stored_second;
  logic [ENTRY-1:0]      bypass_first;
  logic [ENTRY-1:0]      bypass_second;
  logic [ENTRY-1:0]      first;
  logic [ENTRY-1:0]      second;

  for (genvar column = 0; column < 4; column++) begin : g_read
    logic [3:0] row;

    assign row                 = 4'((head + {4'd0, 2'(column) - head[1:0]}) >> 2);
    assign column_head[column] = store[column][row];
  end

  assign stored_first  = column_head[head[1:0]];
  assign stored_second = column_head[head[1:0] + 2'd1];

  // While the FIFO holds at most one entry, every eligible arrival fits.
  always_comb begin
    bypass_first  = source_entry[0];
    bypass_second = source_entry[0];
    for (int source = 3; source >= 0; source--) begin
      if (eligible[source] && place[source] == 3'd0) begin
        bypass_first = source_entry[source];
      end
      if (eligible[source] && place[source] == 3'd1) begin
        bypass_second = source_entry[source];
      end
    end
  end

  assign first  = (fill != 7'd0) ? stored_first : bypass_first;
  assign second = (fill >= 7'd2) ? stored_second :
                  (fill == 7'd1) ? bypass_first : bypass_second;

  // ---------------------------------------------------------------------------
  // Departures and flush
  // ---------------------------------------------------------------------------

  logic       frame_active;
  logic       frame_parity;
  logic [6:0] total;
  logic       pop_first;
  logic       pop_second;
  logic [6:0] remaining;
  logic       flush;

  assign frame_active = |in_frame;
  assign frame_parity = in_frame[1];
  assign total        = fill + {4'd0, accepted_count};

  assign pop_first  = frame_active & (total != 7'd0) & (first[64] == frame_parity);
  assign pop_second = pop_first & (total >= 7'd2) & (second[64] == frame_parity);
  assign remaining  = total - {6'd0, pop_first} - {6'd0, pop_second};

  // Entries of the next event arrive from its event cycle 96 on, after this
  // flush, so every entry left here belongs to the framed event.
  assign flush = frame_active & frame_end[frame_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      a_fifo_bound : assert (total <= OUT_FIFO[6:0]);
      a_pointers   : assert (tail == head + fill[5:0]);
      tail <= tail + {3'd0, accepted_count};
      if (flush) begin
        fill <= '0;
        head <= tail + {3'd0, accepted_count};
      end else begin
        fill <= remaining;
        head <= head + {5'd0, pop_first} + {5'd0, pop_second};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers and drop count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid             <= '0;
      cand_last              <= 1'b0;
      cand_data              <= '0;
      inc_candidates_dropped <= '0;
    end else begin
      cand_valid             <= {pop_second, pop_first};
      cand_last              <= |frame_end;
      cand_data[63:0]        <= pop_first  ? first[63:0]  : 64'd0;
      cand_data[127:64]      <= pop_second ? second[63:0] : 64'd0;
      inc_candidates_dropped <= {4'd0, arrived} - {4'd0, accepted_count} + (flush ? remaining : 7'd0);
    end
  end

endmodule
