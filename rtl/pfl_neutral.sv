// ===========================================================================
// pfl_neutral.sv : neutral pass on the final sums
// ===========================================================================

module pfl_neutral
  import pfl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       evt_start,
  input  logic                       evt_parity,
  input  logic [1:0][BINS-1:0][3:0]  clu_final,
  input  logic [1:0][15:0]           cfg_neu_et_min,
  output logic                       rd_parity,
  output logic [3:0]                 rd_req,
  output logic [3:0][5:0]            rd_addr,
  input  logic [3:0][37:0]           rd_item,
  output logic                       a_req,
  output logic                       a_parity,
  output logic [6:0]                 a_rank,
  input  logic [1:0][23:0]           a_sum,
  input  logic [1:0][7:0]            a_count,
  output logic                       b_req,
  output logic                       b_parity,
  output logic [6:0]                 b_rank,
  input  logic [1:0][23:0]           b_sum,
  input  logic [1:0][7:0]            b_count,
  output logic [1:0]                 neu_valid,
  output logic [1:0]                 neu_parity,
  output logic [1:0][63:0]           neu_cand,
  output logic [1:0]                 inc_shared_clusters
);

  // cycles of the pass, in event cycles; a read of either SRAM wrapper
  // gives its data three cycles after the request
  localparam int READ_LATENCY = 3;
  localparam int READ_FIRST   = NEUTRAL_FIRST - READ_LEAD;
  localparam int B_FIRST      = NEUTRAL_FIRST + ACC_WRITE;
  localparam int SUM_FIRST    = NEUTRAL_FIRST + READ_LATENCY;
  localparam int EVAL_FIRST   = B_FIRST + READ_LATENCY;
  localparam int PASS_END     = EVAL_FIRST + 64;

  // FIFO entry: {link, phi, eta, et}
  localparam int ITEM = 46;

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // The reader is AHEAD cycles of two ranks in front of the first pair's
  // pop. It falls one rank behind for each pair of ranks in one cluster
  // SRAM, at most 7 in an event, and the lead must cover twice that. The
  // FIFO holds all that is read ahead.
  localparam int SAME_SRAM_MAX = 7;
  localparam int AHEAD         = EVAL_FIRST - READ_FIRST - READ_LATENCY;

  if (2 * AHEAD - 2 < 2 * SAME_SRAM_MAX) begin : g_lead_check
    $error("pfl_neutral: READ_LEAD leaves too little margin for same-SRAM reads");
  end

  if (2 * AHEAD > CLUSTER_FIFO) begin : g_depth_check
    $error("pfl_neutral: CLUSTER_FIFO is too small for READ_LEAD");
  end

  // candidates two cycles after the evaluation
  if (B_FIRST + NEUTRAL_DELAY != EVAL_FIRST + 2) begin : g_delay_check
    $error("pfl_neutral: the pipeline does not match NEUTRAL_DELAY");
  end

  // ---------------------------------------------------------------------------
  // Event cycle of each parity
  // ---------------------------------------------------------------------------

  // The count holds at 255 once an event is past its pass. Events of one
  // parity are at least 256 cycles apart.
  localparam logic [7:0] IDLE = 8'hFF;

  logic [1:0][7:0] event_cycle;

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

  // Passes of two events never overlap, so one pass state serves both
  // parities. Its parity is taken two cycles ahead of the first read.
  logic       parity;
  logic [7:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (event_cycle[0] == 8'(READ_FIRST - 2)) begin
      parity <= 1'b0;
    end else if (event_cycle[1] == 8'(READ_FIRST - 2)) begin
      parity <= 1'b1;
    end
  end

  assign cycle = event_cycle[parity];

  // pass steps, each a window of 64 cycles
  logic       load;
  logic [7:0] a_offset;
  logic [7:0] b_offset;
  logic [7:0] sum_offset;
  logic [7:0] eval_offset;
  logic       a_step;
  logic       b_step;
  logic       sum_step;
  logic       eval_step;

  assign load        = cycle == 8'(READ_FIRST - 1);
  assign a_offset    = cycle - 8'(NEUTRAL_FIRST);
  assign b_offset    = cycle - 8'(B_FIRST);
  assign sum_offset  = cycle - 8'(SUM_FIRST);
  assign eval_offset = cycle - 8'(EVAL_FIRST);
  assign a_step      = a_offset[7:6] == 2'b00;
  assign b_step      = b_offset[7:6] == 2'b00;
  assign sum_step    = sum_offset[7:6] == 2'b00;
  assign eval_step   = eval_offset[7:6] == 2'b00;

  // ---------------------------------------------------------------------------
  // Cluster counts of the pass
  // ---------------------------------------------------------------------------

  logic [BINS-1:0][3:0] count;
  logic [BINS-1:0]      filled;
  logic [7:0]           count_sum;

  assign count = clu_final[parity];

  always_comb begin
    count_sum = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      count_sum = count_sum + 8'(count[bin]);
    end
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : g_filled
    assign filled[bin] = count[bin] != 4'd0;
  end

  // next filled bin after each bin, and the first one, taken at the load
  logic                 table_clk;
  logic [7:0]           total;
  logic [BINS-1:0][3:0] next_bin;
  logic [BINS-1:0]      next_found;
  logic [BINS-1:0][3:0] next_bin_in;
  logic [BINS-1:0]      next_found_in;
  logic [3:0]           first_bin;
  logic                 first_found;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      next_bin_in[bin]   = '0;
      next_found_in[bin] = 1'b0;
      for (int later = BINS - 1; later > bin; later--) begin
        if (filled[later]) begin
          next_bin_in[bin]   = 4'(later);
          next_found_in[bin] = 1'b1;
        end
      end
    end
    first_bin   = '0;
    first_found = 1'b0;
    for (int bin = BINS - 1; bin >= 0; bin--) begin
      if (filled[bin]) begin
        first_bin   = 4'(bin);
        first_found = 1'b1;
      end
    end
  end

  pfl_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    total      <= count_sum;
    next_bin   <= next_bin_in;
    next_found <= next_found_in;
  end

  // ---------------------------------------------------------------------------
  // Cluster reader
  // ---------------------------------------------------------------------------

  // Ranks follow bin, then slot. Two ranks are read in a cycle unless both
  // lie in one cluster SRAM {bin[0], slot[0]}, which happens only where a
  // bin of odd count is followed by the next filled bin of its parity.
  logic       read_active;
  logic [3:0] read_bin;
  logic [3:0] read_slot;

  logic       first_end;
  logic [3:0] second_bin;
  logic [3:0] second_slot;
  logic       second_found;
  logic       same_sram;
  logic       read_two;
  logic       second_end;
  logic [3:0] third_bin;
  logic [3:0] third_slot;
  logic       third_found;

  assign first_end    = read_slot + 4'd1 == count[read_bin];
  assign second_bin   = first_end ? next_bin[read_bin] : read_bin;
  assign second_slot  = first_end ? 4'd0 : read_slot + 4'd1;
  assign second_found = !first_end || next_found[read_bin];
  assign same_sram    = first_end && next_bin[read_bin][0] == read_bin[0] && !read_slot[0];
  assign read_two     = second_found && !same_sram;

  assign second_end   = second_slot + 4'd1 == count[second_bin];
  assign third_bin    = second_end ? next_bin[second_bin] : second_bin;
  assign third_slot   = second_end ? 4'd0 : second_slot + 4'd1;
  assign third_found  = !second_end || next_found[second_bin];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bin    <= '0;
      read_slot   <= '0;
    end else if (load) begin
      read_active <= first_found;
      read_bin    <= first_bin;
      read_slot   <= '0;
    end else if (read_active && read_two) begin
      read_active <= third_found;
      read_bin    <= third_bin;
      read_slot   <= third_slot;
    end else if (read_active) begin
      read_active <= second_found;
      read_bin    <= second_bin;
      read_slot   <= second_slot;
    end
  end

  // requests to the SRAMs of the pass's store bank
  logic [1:0] first_sram;
  logic [1:0] second_sram;
  logic [5:0] first_addr;
  logic [5:0] second_addr;

  assign first_sram  = {read_bin[0], read_slot[0]};
  assign second_sram = {second_bin[0], second_slot[0]};
  assign first_addr  = {read_bin[3:1], read_slot[3:1]};
  assign second_addr = {second_bin[3:1], second_slot[3:1]};

  assign rd_parity = parity;

  for (genvar sram = 0; sram < 4; sram++) begin : g_request
    assign rd_req[sram]  = read_active && (first_sram == 2'(sram) || (read_two && second_sram == 2'(sram)));
    assign rd_addr[sram] = first_sram == 2'(sram) ? first_addr : second_addr;
  end

  // ranks in flight to the FIFO, three cycles
  logic [2:0]      flight_first;
  logic [2:0]      flight_second;
  logic [2:0][1:0] flight_first_sram;
  logic [2:0][1:0] flight_second_sram;
  logic [2:0][7:0] flight_first_link;
  logic [2:0][7:0] flight_second_link;
  logic            flight_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_first  <= '0;
      flight_second <= '0;
    end else begin
      flight_first  <= {flight_first[1:0], read_active};
      flight_second <= {flight_second[1:0], read_active && read_two};
    end
  end

  pfl_clock_gate u_flight_gate (
    .clk       (clk),
    .enable    (read_active || |flight_first[1:0]),
    .test_mode (test_mode),
    .gated_clk (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_first_sram  <= {flight_first_sram[1:0], first_sram};
    flight_second_sram <= {flight_second_sram[1:0], second_sram};
    flight_first_link  <= {flight_first_link[1:0], read_bin, read_slot};
    flight_second_link <= {flight_second_link[1:0], second_bin, second_slot};
  end

  // ---------------------------------------------------------------------------
  // Cluster FIFO
  // ---------------------------------------------------------------------------

  // Positions alternate between two banks, so that the two entries read
  // or written in a cycle are always one of each.
  localparam int ROWS = CLUSTER_FIFO / 2;

  logic [1:0]                 push;
  logic [1:0][ITEM-1:0]       push_item;
  logic [1:0]                 pop;
  logic [1:0][ROWS-1:0][ITEM-1:0] fifo_bank;
  logic [3:0]                 head;
  logic [3:0]                 tail;
  logic [4:0]                 held;
  logic [3:0]                 head_next;
  logic [3:0]                 tail_next;
  logic [1:0][ITEM-1:0]       head_pair;

  assign push = {flight_second[2], flight_first[2]};

  assign push_item[0] = {flight_first_link[2], rd_item[flight_first_sram[2]]};
  assign push_item[1] = {flight_second_link[2], rd_item[flight_second_sram[2]]};

  assign head_next = head + 4'd1;
  assign tail_next = tail + 4'd1;

  always_comb begin
    if (head[0]) begin
      head_pair[0] = fifo_bank[1][head[3:1]];
      head_pair[1] = fifo_bank[0][head_next[3:1]];
    end else begin
      head_pair[0] = fifo_bank[0][head[3:1]];
      head_pair[1] = fifo_bank[1][head_next[3:1]];
    end
  end

  logic [1:0] push_count;
  logic [1:0] pop_count;

  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign pop_count  = {1'b0, pop[0]} + {1'b0, pop[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      held <= '0;
    end else if (load) begin
      head <= '0;
      tail <= '0;
      held <= '0;
    end else begin
      head <= head + 4'(pop_count);
      tail <= tail + 4'(push_count);
      held <= held + 5'(push_count) - 5'(pop_count);
    end
  end

  // entries, one clock gate for each; the first push goes to the tail's bank
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [ITEM-1:0] side_in;

    assign side_in = tail[0] == side[0] ? push_item[0] : push_item[1];

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic            entry_clk;
      logic            entry_load;
      logic [ITEM-1:0] stored;

      assign entry_load = (push[0] && tail[0] == side[0] && tail[3:1] == 3'(row))
                       || (push[1] && tail_next[0] == side[0] && tail_next[3:1] == 3'(row));

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= side_in;
      end

      assign fifo_bank[side][row] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator reads
  // ---------------------------------------------------------------------------

  // Pair p reads rank 2p on port A in NEUTRAL_FIRST + p and rank 2p + 1 on
  // port B three cycles later, from both banks. Ranks at or above the
  // cluster count are skipped.
  assign a_req    = a_step && {1'b0, a_offset[5:0], 1'b0} < total;
  assign a_parity = parity;
  assign a_rank   = {a_offset[5:0], 1'b0};

  assign b_req    = b_step && {1'b0, b_offset[5:0], 1'b1} < total;
  assign b_parity = parity;
  assign b_rank   = {b_offset[5:0], 1'b1};

  // Each rank's sum is the two partials together. A sum of 2^16 or more
  // leaves no neutral, and two or more links make the cluster shared.
  typedef struct packed {
    logic        overflow;
    logic        shared;
    logic [15:0] sum;
  } total_t;

  function automatic total_t combine(input logic [1:0][23:0] sums, input logic [1:0][7:0] counts);
    logic [24:0] sum;
    sum = {1'b0, sums[0]} + {1'b0, sums[1]};
    return '{overflow: sum[24:16] != 9'd0,
             shared:   counts[0] > 8'd1 || counts[1] > 8'd1 || (counts[0] != 8'd0 && counts[1] != 8'd0),
             sum:      sum[15:0]};
  endfunction

  // Rank 2p waits three cycles for rank 2p + 1. Both banks' partials are
  // registered before they are added, since the bank's forward select and
  // the add did not fit one cycle across the die (run r30).
  logic             sum_clk;
  logic [1:0][23:0] a_sum_held;
  logic [1:0][7:0]  a_count_held;
  total_t [1:0]     a_delay;

  pfl_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_step || eval_step),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    a_sum_held   <= a_sum;
    a_count_held <= a_count;
    a_delay      <= {a_delay[0], combine(a_sum_held, a_count_held)};
  end

  // ---------------------------------------------------------------------------
  // Evaluation
  // ---------------------------------------------------------------------------

  logic [1:0]      eval_valid;
  total_t [1:0]    eval_total;
  logic [1:0][ITEM-1:0] eval_item;
  logic            eval_clk;

  assign pop[0] = eval_step && {1'b0, eval_offset[5:0], 1'b0} < total;
  assign pop[1] = eval_step && {1'b0, eval_offset[5:0], 1'b1} < total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= '0;
    end else begin
      eval_valid <= pop;
    end
  end

  pfl_clock_gate u_eval_gate (
    .clk       (clk),
    .enable    (pop[0]),
    .test_mode (test_mode),
    .gated_clk (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    eval_total <= {combine(b_sum, b_count), a_delay[1]};
    eval_item  <= head_pair;
  end

  // the event's own threshold
  logic [15:0]      et_min;
  logic [1:0]       above;
  logic [1:0][15:0] pt;

  assign et_min = cfg_neu_et_min[parity];

  for (genvar k = 0; k < 2; k++) begin : g_decide
    logic [15:0] et;
    logic [16:0] bound;

    assign et       = eval_item[k][15:0];
    assign bound    = {1'b0, eval_total[k].sum} + {1'b0, et_min};
    assign above[k] = !eval_total[k].overflow && {1'b0, et} > bound;
    assign pt[k]    = et - eval_total[k].sum;
  end

  // ---------------------------------------------------------------------------
  // Neutral candidates
  // ---------------------------------------------------------------------------

  // Both neutrals of a pair reach the formatter in one cycle, rank 2p on
  // position 0. SHARED_CLUSTERS counts the pair's clusters in the next one.
  logic [1:0] shared;
  logic       cand_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neu_valid           <= '0;
      shared              <= '0;
      inc_shared_clusters <= '0;
    end else begin
      neu_valid           <= eval_valid & above;
      shared              <= eval_valid & {eval_total[1].shared, eval_total[0].shared};
      inc_shared_clusters <= {1'b0, shared[0]} + {1'b0, shared[1]};
    end
  end

  pfl_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (eval_valid[0]),
    .test_mode (test_mode),
    .gated_clk (cand_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_cand
    always_ff @(posedge cand_clk) begin
      neu_parity[k] <= parity;
      neu_cand[k]   <= {15'd0, eval_item[k][45:38], TYPE_NEUTRAL, eval_item[k][37:16], pt[k]};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every rank is read by the last port-B read of the pass, the FIFO never
  // runs dry or over, and it is empty once the pass is decided.
  logic [7:0] ranks_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranks_read <= '0;
    end else if (load) begin
      ranks_read <= '0;
    end else begin
      ranks_read <= ranks_read + 8'(a_req) + 8'(b_req);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_fifo_filled : assert (5'(pop_count) <= held);
      a_fifo_room   : assert (held + 5'(push_count) - 5'(pop_count) <= 5'(CLUSTER_FIFO));
      a_all_read    : assert (!(b_step && b_offset[5:0] == 6'd63)
                              || ranks_read + 8'(a_req) + 8'(b_req) == total);
      a_all_taken   : assert (!(cycle == 8'(PASS_END)) || (held == 5'd0 && !read_active));
    end
  end

endmodule
