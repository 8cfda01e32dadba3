// ===========================================================================
// pfl_acc_bank.sv : accumulator bank with forwarding
// ===========================================================================

module pfl_acc_bank
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flags_clear,
  input  logic        flags_parity,
  input  logic        upd_valid,
  input  logic        upd_parity,
  input  logic [7:0]  upd_addr,
  input  logic [16:0] upd_pt,
  input  logic [1:0]  upd_count,
  input  logic        next_valid,
  input  logic        next_parity,
  input  logic [7:0]  next_addr,
  output logic        upd_reads,
  input  logic        sum_req,
  input  logic        sum_parity,
  input  logic [7:0]  sum_addr,
  output logic        rd_valid,
  output logic [23:0] rd_sum,
  output logic [7:0]  rd_count,
  input  mbist_cmd_t  test_cmd,
  output logic        test_fail
);

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // Each operation carries its event parity beside the address {part, bin,
  // slot[3:1]}, so that a sum in flight is taken only by its own event. An
  // update and a sum read may start in one cycle, each in its own pipeline.
  logic        read_valid;
  logic        read_parity;
  logic [7:0]  read_addr;
  logic [16:0] read_pt;
  logic [1:0]  read_count;

  logic        capture_valid;
  logic        capture_parity;
  logic [7:0]  capture_addr;
  logic [16:0] capture_pt;
  logic [1:0]  capture_count;
  logic        capture_touched;

  logic        add_valid;
  logic        add_parity;
  logic [7:0]  add_addr;
  logic [16:0] add_pt;
  logic [1:0]  add_count;
  logic        add_touched;
  logic [2:0]  add_forward;

  logic        sum_read_valid;
  logic        sum_read_parity;
  logic [7:0]  sum_read_addr;
  logic        sum_capture_valid;
  logic        sum_capture_parity;
  logic [7:0]  sum_capture_addr;
  logic        sum_capture_touched;
  logic        sum_add_valid;
  logic        sum_add_touched;
  logic [2:0]  sum_add_forward;

  // writes in flight, youngest first; the oldest is matched a cycle ahead
  logic [1:0]       written_valid;
  logic [1:0]       written_parity;
  logic [1:0][7:0]  written_addr;
  logic [2:0][31:0] written_data;

  logic [31:0] mem_data;
  logic [31:0] base;
  logic [31:0] sum_base;
  logic [31:0] updated;
  logic        upd_suppress;
  logic        sum_suppress;
  logic [2:0]  forward_match;
  logic [2:0]  sum_forward_match;

  // touched flag per entry, {part, bin} by slot[3:1], for flags_parity
  logic [31:0][5:0] touched;
  logic [7:0]       touched_row;
  logic [7:0]       sum_touched_row;
  logic [7:0]       upd_touched_row;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // An update needs the stored sum only once an update of its event has
  // set the address's flag, four or more cycles back; nearer ones are
  // forwarded. Otherwise the read port is left to a sum read. Entries of
  // an event that no longer owns the flags never read. The decision is
  // taken a cycle ahead for the entry that the arbiter applies next, with
  // the flag that the add stage sets now, so that no flag lookup lies on
  // the grant path.
  logic [7:0] next_touched_row;
  logic       next_reads;
  logic       reads_valid_q;
  logic [7:0] reads_addr_q;

  assign next_touched_row = {2'b00, touched[next_addr[7:3]]};
  assign next_reads       = next_valid & ~flags_clear & (next_parity == flags_parity)
                          & (next_touched_row[next_addr[2:0]]
                             | (add_valid & add_parity == flags_parity & add_addr == next_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_reads     <= 1'b0;
      reads_valid_q <= 1'b0;
    end else begin
      upd_reads     <= next_reads;
      reads_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    reads_addr_q <= next_addr;
  end

  assign upd_touched_row = {2'b00, touched[upd_addr[7:3]]};

  // The update three operations back writes on the edge of this read. The
  // read is dropped, because the macro leaves it undefined. The sum is
  // forwarded instead, or, where that write is of the event before, it is
  // 0, since no update of this event has reached the address yet.
  assign upd_suppress = add_valid & (add_addr == upd_addr);
  assign sum_suppress = add_valid & (add_addr == sum_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      capture_valid     <= 1'b0;
      add_valid         <= 1'b0;
      sum_read_valid    <= 1'b0;
      sum_capture_valid <= 1'b0;
      sum_add_valid     <= 1'b0;
    end else begin
      a_slot_in_range   : assert (!upd_valid || upd_addr[2:0] < 3'd6);
      a_sum_in_range    : assert (!sum_req || sum_addr[2:0] < 3'd6);
      a_one_read        : assert (!(upd_reads && sum_req));
      a_next_update     : assert (reads_valid_q == upd_valid && (!upd_valid || reads_addr_q == upd_addr));
      a_reads_rule      : assert (upd_reads == (upd_valid && upd_parity == flags_parity
                                                && upd_touched_row[upd_addr[2:0]]));
      a_clear_when_idle : assert (!(flags_clear && add_valid && add_parity != flags_parity));
      a_read_of_owner   : assert (!(sum_req && sum_parity != flags_parity));
      a_suppress_fresh  : assert (!(upd_valid && upd_suppress && upd_parity != add_parity
                                    && (upd_parity != flags_parity || upd_touched_row[upd_addr[2:0]])));
      read_valid        <= upd_valid;
      capture_valid     <= read_valid;
      add_valid         <= capture_valid;
      sum_read_valid    <= sum_req;
      sum_capture_valid <= sum_read_valid;
      sum_add_valid     <= sum_capture_valid;
    end
  end

  // Each stage loads only behind a valid operation, so a stage's fields are
  // used only with its valid bit.
  logic read_clk;
  logic capture_clk;
  logic add_clk;
  logic sum_read_clk;
  logic sum_capture_clk;
  logic sum_add_clk;

  pfl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_parity <= upd_parity;
    read_addr   <= upd_addr;
    read_pt     <= upd_pt;
    read_count  <= upd_count;
  end

  pfl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_parity  <= read_parity;
    capture_addr    <= read_addr;
    capture_pt      <= read_pt;
    capture_count   <= read_count;
    capture_touched <= touched_row[read_addr[2:0]];
  end

  pfl_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .test_mode (test_mode),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_parity  <= capture_parity;
    add_addr    <= capture_addr;
    add_pt      <= capture_pt;
    add_count   <= capture_count;
    add_touched <= capture_touched;
    add_forward <= forward_match;
  end

  assign touched_row = {2'b00, touched[read_addr[7:3]]};

  // sum reads
  pfl_clock_gate u_sum_read_gate (
    .clk       (clk),
    .enable    (sum_req),
    .test_mode (test_mode),
    .gated_clk (sum_read_clk)
  );

  always_ff @(posedge sum_read_clk) begin
    sum_read_parity <= sum_parity;
    sum_read_addr   <= sum_addr;
  end

  pfl_clock_gate u_sum_capture_gate (
    .clk       (clk),
    .enable    (sum_read_valid),
    .test_mode (test_mode),
    .gated_clk (sum_capture_clk)
  );

  always_ff @(posedge sum_capture_clk) begin
    sum_capture_parity  <= sum_read_parity;
    sum_capture_addr    <= sum_read_addr;
    sum_capture_touched <= sum_touched_row[sum_read_addr[2:0]];
  end

  pfl_clock_gate u_sum_add_gate (
    .clk       (clk),
    .enable    (sum_capture_valid),
    .test_mode (test_mode),
    .gated_clk (sum_add_clk)
  );

  always_ff @(posedge sum_add_clk) begin
    sum_add_touched <= sum_capture_touched;
    sum_add_forward <= sum_forward_match;
  end

  assign sum_touched_row = {2'b00, touched[sum_read_addr[7:3]]};

  // ---------------------------------------------------------------------------
  // Forwarding compare, one cycle ahead of the add
  // ---------------------------------------------------------------------------

  assign forward_match[0] = add_valid
                          & ({add_parity, add_addr} == {capture_parity, capture_addr});
  assign forward_match[1] = written_valid[0]
                          & ({written_parity[0], written_addr[0]} == {capture_parity, capture_addr});
  assign forward_match[2] = written_valid[1]
                          & ({written_parity[1], written_addr[1]} == {capture_parity, capture_addr});

  assign sum_forward_match[0] = add_valid
                              & ({add_parity, add_addr} == {sum_capture_parity, sum_capture_addr});
  assign sum_forward_match[1] = written_valid[0]
                              & ({written_parity[0], written_addr[0]} == {sum_capture_parity, sum_capture_addr});
  assign sum_forward_match[2] = written_valid[1]
                              & ({written_parity[1], written_addr[1]} == {sum_capture_parity, sum_capture_addr});

  // ---------------------------------------------------------------------------
  // Forward and add
  // ---------------------------------------------------------------------------

  // An update that left the read port to a sum read has its flag clear, or
  // set only by the write three back, which it takes by forwarding.
  always_comb begin
    if (add_forward[0]) begin
      base = written_data[0];
    end else if (add_forward[1]) begin
      base = written_data[1];
    end else if (add_forward[2]) begin
      base = written_data[2];
    end else if (add_touched) begin
      base = mem_data;
    end else begin
      base = '0;
    end
  end

  assign updated[23:0]  = base[23:0] + {7'd0, add_pt};
  assign updated[31:24] = base[31:24] + {6'd0, add_count};

  always_comb begin
    if (sum_add_forward[0]) begin
      sum_base = written_data[0];
    end else if (sum_add_forward[1]) begin
      sum_base = written_data[1];
    end else if (sum_add_forward[2]) begin
      sum_base = written_data[2];
    end else if (sum_add_touched) begin
      sum_base = mem_data;
    end else begin
      sum_base = '0;
    end
  end

  assign rd_valid = sum_add_valid;
  assign rd_sum   = sum_base[23:0];
  assign rd_count = sum_base[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {written_valid[0], add_valid};
    end
  end

  // Each write in flight moves one place a cycle, and a place loads only
  // behind a write. written_data[2] has no valid bit: it is used only
  // through add_forward[2], which written_valid[1] sets a cycle earlier.
  for (genvar place = 0; place < 3; place++) begin : g_written
    logic        place_clk;
    logic        place_enable;
    logic        parity_in;
    logic [7:0]  addr_in;
    logic [31:0] data_in;
    logic [31:0] data_q;

    if (place == 0) begin : g_first
      assign place_enable = add_valid;
      assign parity_in    = add_parity;
      assign addr_in      = add_addr;
      assign data_in      = updated;
    end else begin : g_next
      assign place_enable = written_valid[place-1];
      assign parity_in    = written_parity[place-1];
      assign addr_in      = written_addr[place-1];
      assign data_in      = written_data[place-1];
    end

    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    (place_enable),
      .test_mode (test_mode),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      data_q <= data_in;
    end

    assign written_data[place] = data_q;

    if (place < 2) begin : g_addr
      logic       parity_q;
      logic [7:0] addr_q;

      always_ff @(posedge place_clk) begin
        parity_q <= parity_in;
        addr_q   <= addr_in;
      end

      assign written_parity[place] = parity_q;
      assign written_addr[place]   = addr_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Touched flags
  // ---------------------------------------------------------------------------

  // The flags serve the event of flags_parity alone. Updates of the event
  // before it still drain from the queues after its cutoff, and those sums
  // are never read, so they set no flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int row = 0; row < 32; row++) begin
        for (int slot = 0; slot < 6; slot++) begin
          if (flags_clear) begin
            touched[row][slot] <= 1'b0;
          end else if (add_valid && add_parity == flags_parity
                       && add_addr[7:3] == row[4:0] && add_addr[2:0] == slot[2:0]) begin
            touched[row][slot] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  pfl_sram_2p u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rd_req    ((upd_reads & ~upd_suppress) | (sum_req & ~sum_suppress)),
    .rd_addr   (upd_reads ? upd_addr : sum_addr),
    .rd_data   (mem_data),
    .wr_req    (add_valid),
    .wr_addr   (add_addr),
    .wr_data   (updated),
    .test_cmd  (test_cmd),
    .test_fail (test_fail)
  );

endmodule
