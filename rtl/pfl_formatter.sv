// ===========================================================================
// pfl_formatter.sv : candidate queues and output frame
// ===========================================================================

module pfl_formatter
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             evt_start,
  input  logic             evt_parity,
  input  logic [1:0]       chg_valid,
  input  logic             chg_parity,
  input  logic [1:0][63:0] chg_cand,
  input  logic [1:0]       neu_valid,
  input  logic [1:0]       neu_parity,
  input  logic [1:0][63:0] neu_cand,
  output logic [7:0]       inc_neutrals_dropped,
  output logic [1:0]       cand_valid,
  output logic             cand_last,
  output logic [127:0]     cand_data
);

  localparam logic [7:0] ARRIVAL_FIRST = 8'(FRAME_FIRST - 1);
  localparam logic [7:0] ARRIVAL_LAST  = 8'(FRAME_LAST - 1);
  localparam logic [7:0] IDLE          = 8'hFF;

  // Queue entries keep only the fields that vary: a charged entry is
  // {parity, linked, link, phi, eta, pt} and a neutral entry {parity, link,
  // phi, eta, pt}. The candidate's bits above 48 are always 0.
  localparam int CHARGED_ENTRY = 48;
  localparam int NEUTRAL_ENTRY = 47;
  localparam int USED          = 49;

  function automatic logic [CHARGED_ENTRY-1:0] charged_pack(input logic parity, input logic [63:0] cand);
    return {parity, cand[TYPE_LSB +: 3] == TYPE_LINKED, cand[LINK_LSB +: 8], cand[37:0]};
  endfunction

  function automatic logic [USED-1:0] charged_unpack(input logic [CHARGED_ENTRY-1:0] entry);
    return {entry[45:38], entry[46] ? TYPE_LINKED : TYPE_UNLINKED, entry[37:0]};
  endfunction

  function automatic logic [NEUTRAL_ENTRY-1:0] neutral_pack(input logic parity, input logic [63:0] cand);
    return {parity, cand[LINK_LSB +: 8], cand[37:0]};
  endfunction

  function automatic logic [USED-1:0] neutral_unpack(input logic [NEUTRAL_ENTRY-1:0] entry);
    return {entry[45:38], TYPE_NEUTRAL, entry[37:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Event cycle of each parity
  // ---------------------------------------------------------------------------

  // The count holds at 255 once an event is past its frame. Events of one
  // parity are at least 256 cycles apart.
  logic [1:0][7:0] event_cycle;
  logic [1:0]      in_frame;
  logic [1:0]      frame_end;
  logic            framed;
  logic            framed_parity;
  logic            last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cycle <= {IDLE, IDLE};
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (evt_start && evt_parity == parity[0]) begin
          event_cycle[parity] <= 8'd2;
        end else if (event_cycle[parity] != IDLE) begin
          event_cycle[parity] <= event_cycle[parity] + 8'd1;
        end
      end
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign in_frame[parity]  = event_cycle[parity] >= ARRIVAL_FIRST && event_cycle[parity] <= ARRIVAL_LAST;
    assign frame_end[parity] = event_cycle[parity] == ARRIVAL_LAST;
  end

  assign framed        = |in_frame;
  assign framed_parity = in_frame[1];
  assign last          = |frame_end;

  // ---------------------------------------------------------------------------
  // Arrivals, packed in order: lane 0, lane 1 and bank 0, bank 1
  // ---------------------------------------------------------------------------

  logic [1:0]            charged_count;
  logic [1:0][CHARGED_ENTRY-1:0] charged_in;
  logic [1:0]            neutral_count;
  logic [1:0][NEUTRAL_ENTRY-1:0] neutral_in;

  assign charged_count = {1'b0, chg_valid[0]} + {1'b0, chg_valid[1]};
  assign charged_in[0] = charged_pack(chg_parity, chg_valid[0] ? chg_cand[0] : chg_cand[1]);
  assign charged_in[1] = charged_pack(chg_parity, chg_cand[1]);

  assign neutral_count = {1'b0, neu_valid[0]} + {1'b0, neu_valid[1]};
  assign neutral_in[0] = neu_valid[0] ? neutral_pack(neu_parity[0], neu_cand[0])
                                      : neutral_pack(neu_parity[1], neu_cand[1]);
  assign neutral_in[1] = neutral_pack(neu_parity[1], neu_cand[1]);

  // ---------------------------------------------------------------------------
  // Charged queue
  // ---------------------------------------------------------------------------

  // Positions alternate between two banks, so that the two entries read
  // or written in a cycle are always one of each.
  localparam int CHARGED_ROWS = CHARGED_QUEUE / 2;
  localparam int PLACE        = $clog2(CHARGED_QUEUE);

  logic [1:0][CHARGED_ROWS-1:0][CHARGED_ENTRY-1:0] charged_bank;
  logic [PLACE-1:0]                        charged_head;
  logic [PLACE-1:0]                        charged_tail;
  logic [PLACE:0]                          charged_held;
  logic [1:0][CHARGED_ENTRY-1:0]                   charged_pair;

  function automatic logic [PLACE-1:0] charged_step(input logic [PLACE-1:0] position, input logic [1:0] count);
    logic [PLACE:0] sum;
    sum = {1'b0, position} + (PLACE+1)'(count);
    return sum >= (PLACE+1)'(CHARGED_QUEUE) ? PLACE'(sum - (PLACE+1)'(CHARGED_QUEUE)) : sum[PLACE-1:0];
  endfunction

  function automatic logic [PLACE-2:0] charged_row(input logic [PLACE-1:0] position);
    return position[PLACE-1:1];
  endfunction

  // the entry at the head and the one after it
  logic [PLACE-2:0] charged_next_row;

  assign charged_next_row = charged_row(charged_step(charged_head, 2'd1));

  always_comb begin
    if (charged_head[0]) begin
      charged_pair[0] = charged_bank[1][charged_row(charged_head)];
      charged_pair[1] = charged_bank[0][charged_next_row];
    end else begin
      charged_pair[0] = charged_bank[0][charged_row(charged_head)];
      charged_pair[1] = charged_bank[1][charged_next_row];
    end
  end

  // the first two of the queue and then the arrivals
  logic [1:0][CHARGED_ENTRY-1:0] charged_line;
  logic [1:0]            charged_line_valid;
  logic [1:0]            charged_ready;

  always_comb begin
    charged_line[0] = charged_held != '0 ? charged_pair[0] : charged_in[0];
    if (charged_held >= (PLACE+1)'(2)) begin
      charged_line[1] = charged_pair[1];
    end else if (charged_held == (PLACE+1)'(1)) begin
      charged_line[1] = charged_in[0];
    end else begin
      charged_line[1] = charged_in[1];
    end
    charged_line_valid[0] = charged_held != '0 || charged_count != 2'd0;
    charged_line_valid[1] = (PLACE+2)'(charged_held) + (PLACE+2)'(charged_count) >= (PLACE+2)'(2);
  end

  // ---------------------------------------------------------------------------
  // Neutral queue
  // ---------------------------------------------------------------------------

  localparam int NEUTRAL_ROWS = NEUTRAL_QUEUE / 2;

  logic [1:0][NEUTRAL_ROWS-1:0][NEUTRAL_ENTRY-1:0] neutral_bank;
  logic [5:0]                              neutral_head;
  logic [5:0]                              neutral_tail;
  logic [5:0]                              neutral_held;
  logic [1:0][NEUTRAL_ENTRY-1:0]                   neutral_pair;
  logic [5:0]                              neutral_next;

  function automatic logic [5:0] neutral_step(input logic [5:0] position, input logic [1:0] count);
    logic [6:0] sum;
    sum = {1'b0, position} + {5'd0, count};
    return sum >= 7'(NEUTRAL_QUEUE) ? 6'(sum - 7'(NEUTRAL_QUEUE)) : sum[5:0];
  endfunction

  assign neutral_next = neutral_step(neutral_head, 2'd1);

  always_comb begin
    if (neutral_head[0]) begin
      neutral_pair[0] = neutral_bank[1][neutral_head[5:1]];
      neutral_pair[1] = neutral_bank[0][neutral_next[5:1]];
    end else begin
      neutral_pair[0] = neutral_bank[0][neutral_head[5:1]];
      neutral_pair[1] = neutral_bank[1][neutral_next[5:1]];
    end
  end

  logic [1:0][NEUTRAL_ENTRY-1:0] neutral_line;
  logic [1:0]            neutral_line_valid;
  logic [1:0]            neutral_ready;

  always_comb begin
    neutral_line[0] = neutral_held != 6'd0 ? neutral_pair[0] : neutral_in[0];
    if (neutral_held >= 6'd2) begin
      neutral_line[1] = neutral_pair[1];
    end else if (neutral_held == 6'd1) begin
      neutral_line[1] = neutral_in[0];
    end else begin
      neutral_line[1] = neutral_in[1];
    end
    neutral_line_valid[0] = neutral_held != 6'd0 || neutral_count != 2'd0;
    neutral_line_valid[1] = 7'(neutral_held) + 7'(neutral_count) >= 7'd2;
  end

  // ---------------------------------------------------------------------------
  // Candidates that leave
  // ---------------------------------------------------------------------------

  // Each queue holds the framed event's candidates ahead of the next
  // event's, so the framed ones are the first of each line. Charged
  // candidates leave first.
  logic [1:0] charged_take;
  logic [1:0] neutral_take;
  logic [1:0] leaving;

  for (genvar position = 0; position < 2; position++) begin : g_ready
    assign charged_ready[position] = charged_line_valid[position]
                                   && charged_line[position][CHARGED_ENTRY-1] == framed_parity;
    assign neutral_ready[position] = neutral_line_valid[position]
                                   && neutral_line[position][NEUTRAL_ENTRY-1] == framed_parity;
  end

  always_comb begin
    charged_take = 2'd0;
    neutral_take = 2'd0;
    if (framed) begin
      if (charged_ready[0]) begin
        charged_take = charged_ready[1] ? 2'd2 : 2'd1;
      end
      if (charged_take == 2'd0 && neutral_ready[0]) begin
        neutral_take = neutral_ready[1] ? 2'd2 : 2'd1;
      end else if (charged_take == 2'd1 && neutral_ready[0]) begin
        neutral_take = 2'd1;
      end
    end
  end

  assign leaving = charged_take + neutral_take;

  logic [USED-1:0] first;
  logic [USED-1:0] second;

  always_comb begin
    if (charged_take != 2'd0) begin
      first = charged_unpack(charged_line[0]);
    end else begin
      first = neutral_unpack(neutral_line[0]);
    end
    if (charged_take == 2'd2) begin
      second = charged_unpack(charged_line[1]);
    end else if (charged_take == 2'd1) begin
      second = neutral_unpack(neutral_line[0]);
    end else begin
      second = neutral_unpack(neutral_line[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue updates
  // ---------------------------------------------------------------------------

  // Arrivals that leave at once are not written. At the end of its frame
  // the event's remaining neutrals are dropped.
  logic [1:0]            charged_from_queue;
  logic [1:0]            charged_skip;
  logic [1:0]            charged_write;
  logic [1:0][CHARGED_ENTRY-1:0] charged_write_data;
  logic [1:0]            neutral_from_queue;
  logic [1:0]            neutral_skip;
  logic [1:0]            neutral_write;
  logic [1:0][NEUTRAL_ENTRY-1:0] neutral_write_data;
  logic [5:0]            neutral_left;
  logic [5:0]            neutral_drop;

  always_comb begin
    charged_from_queue = charged_held >= (PLACE+1)'(charged_take) ? charged_take : charged_held[1:0];
    charged_skip       = charged_take - charged_from_queue;
    charged_write      = charged_count - charged_skip;
    charged_write_data = charged_skip == 2'd0 ? charged_in : {charged_in[1], charged_in[1]};

    neutral_from_queue = neutral_held >= 6'(neutral_take) ? neutral_take : neutral_held[1:0];
    neutral_skip       = neutral_take - neutral_from_queue;
    neutral_write      = neutral_count - neutral_skip;
    neutral_write_data = neutral_skip == 2'd0 ? neutral_in : {neutral_in[1], neutral_in[1]};
    neutral_left       = neutral_held - 6'(neutral_from_queue) + 6'(neutral_write);
  end

  assign neutral_drop = last ? neutral_left : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charged_head <= '0;
      charged_tail <= '0;
      charged_held <= '0;
      neutral_head <= '0;
      neutral_tail <= '0;
      neutral_held <= '0;
    end else begin
      a_charged_bound : assert ((PLACE+2)'(charged_held) - (PLACE+2)'(charged_from_queue)
                                + (PLACE+2)'(charged_write) <= (PLACE+2)'(CHARGED_QUEUE));
      a_neutral_bound : assert (7'(neutral_held) - 7'(neutral_from_queue) + 7'(neutral_write)
                                <= 7'(NEUTRAL_QUEUE));
      charged_head <= charged_step(charged_head, charged_from_queue);
      charged_tail <= charged_step(charged_tail, charged_write);
      charged_held <= charged_held - (PLACE+1)'(charged_from_queue) + (PLACE+1)'(charged_write);
      if (last) begin
        neutral_head <= neutral_step(neutral_tail, neutral_write);
        neutral_tail <= neutral_step(neutral_tail, neutral_write);
        neutral_held <= '0;
      end else begin
        neutral_head <= neutral_step(neutral_head, neutral_from_queue);
        neutral_tail <= neutral_step(neutral_tail, neutral_write);
        neutral_held <= neutral_left;
      end
    end
  end

  // Entries, one clock gate for each. The first write goes to the tail's
  // bank and the second to the other one.
  logic [PLACE-1:0]      charged_tail_next;
  logic [5:0]            neutral_tail_next;
  logic [1:0][CHARGED_ENTRY-1:0] charged_bank_in;
  logic [1:0][NEUTRAL_ENTRY-1:0] neutral_bank_in;

  assign charged_tail_next = charged_step(charged_tail, 2'd1);
  assign neutral_tail_next = neutral_step(neutral_tail, 2'd1);

  assign charged_bank_in[0] = charged_tail[0] ? charged_write_data[1] : charged_write_data[0];
  assign charged_bank_in[1] = charged_tail[0] ? charged_write_data[0] : charged_write_data[1];
  assign neutral_bank_in[0] = neutral_tail[0] ? neutral_write_data[1] : neutral_write_data[0];
  assign neutral_bank_in[1] = neutral_tail[0] ? neutral_write_data[0] : neutral_write_data[1];

  for (genvar side = 0; side < 2; side++) begin : g_side

    for (genvar row = 0; row < CHARGED_ROWS; row++) begin : g_charged
      logic             entry_clk;
      logic             load;
      logic [CHARGED_ENTRY-1:0] stored;

      assign load = (charged_write != 2'd0 && charged_tail[0] == side[0]
                     && charged_row(charged_tail) == (PLACE-1)'(row))
                 || (charged_write == 2'd2 && charged_tail_next[0] == side[0]
                     && charged_row(charged_tail_next) == (PLACE-1)'(row));

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= charged_bank_in[side];
      end

      assign charged_bank[side][row] = stored;
    end

    for (genvar row = 0; row < NEUTRAL_ROWS; row++) begin : g_neutral
      logic             entry_clk;
      logic             load;
      logic [NEUTRAL_ENTRY-1:0] stored;

      assign load = (neutral_write != 2'd0 && neutral_tail[0] == side[0]
                     && neutral_tail[5:1] == 5'(row))
                 || (neutral_write == 2'd2 && neutral_tail_next[0] == side[0]
                     && neutral_tail_next[5:1] == 5'(row));

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= neutral_bank_in[side];
      end

      assign neutral_bank[side][row] = stored;
    end

  end

  // ---------------------------------------------------------------------------
  // Dropped neutrals
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_neutrals_dropped <= '0;
    end else begin
      inc_neutrals_dropped <= {2'd0, neutral_drop};
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // No charged candidate of an event may be left at the end of its frame,
  // and only the framed event's neutrals are dropped there.
  logic charged_left;
  logic neutral_foreign;

  always_comb begin
    charged_left    = 1'b0;
    neutral_foreign = 1'b0;
    for (int offset = 0; offset < CHARGED_QUEUE; offset++) begin
      if (offset >= int'(charged_from_queue) && offset < int'(charged_held)
          && charged_bank[((int'(charged_head) + offset) % CHARGED_QUEUE) % 2]
                         [((int'(charged_head) + offset) % CHARGED_QUEUE) / 2][CHARGED_ENTRY-1] == framed_parity) begin
        charged_left = 1'b1;
      end
    end
    for (int offset = 0; offset < NEUTRAL_QUEUE; offset++) begin
      if (offset < int'(neutral_held)
          && neutral_bank[(int'(neutral_head) + offset) % 2]
                         [((int'(neutral_head) + offset) % NEUTRAL_QUEUE) / 2][NEUTRAL_ENTRY-1] != framed_parity) begin
        neutral_foreign = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_last  <= 1'b0;
    end else begin
      a_charged_left : assert (!(last && (charged_left || (charged_write != 2'd0 && chg_parity == framed_parity))));
      a_drop_framed  : assert (!(last && neutral_foreign));
      cand_valid <= {leaving == 2'd2, leaving != 2'd0};
      cand_last  <= last;
    end
  end

  // A half of cand_data is 0 whenever its valid bit is low, and would load 0
  // again without a candidate for it. So it loads only with a candidate
  // or while its valid bit is high, and the port sees the same values.
  logic        low_clk;
  logic        high_clk;
  logic [63:0] cand_low;
  logic [63:0] cand_high;

  pfl_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (leaving != 2'd0 || cand_valid[0]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  pfl_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (leaving == 2'd2 || cand_valid[1]),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_low <= '0;
    end else begin
      cand_low <= leaving != 2'd0 ? {15'd0, first} : 64'd0;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_high <= '0;
    end else begin
      cand_high <= leaving == 2'd2 ? {15'd0, second} : 64'd0;
    end
  end

  assign cand_data = {cand_high, cand_low};

endmodule
