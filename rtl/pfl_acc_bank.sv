// ===========================================================================
// pfl_acc_bank.sv : accumulator bank of one lane, with forwarding
// ===========================================================================

module pfl_acc_bank
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        evt_start,
  input  logic        evt_parity,
  input  logic        link_valid,
  input  logic        link_parity,
  input  logic [6:0]  link_rank,
  input  logic [15:0] link_pt,
  input  logic        a_req,
  input  logic        a_parity,
  input  logic [6:0]  a_rank,
  output logic [23:0] a_sum,
  output logic [7:0]  a_count,
  input  logic        b_req,
  input  logic        b_parity,
  input  logic [6:0]  b_rank,
  output logic [23:0] b_sum,
  output logic [7:0]  b_count,
  input  mbist_cmd_t  test_cmd,
  output logic        test_fail
);

  // ---------------------------------------------------------------------------
  // Link input stages
  // ---------------------------------------------------------------------------

  // The port-A read of a link is LINK_READ cycles after its pick, and the
  // lanes deliver it ARRIVE cycles after the pick.
  localparam int STAGES = LINK_READ - ARRIVE;

  logic [STAGES:0]        stage_valid;
  logic [STAGES:0]        stage_parity;
  logic [STAGES:0][6:0]   stage_rank;
  logic [STAGES:0][15:0]  stage_pt;

  assign stage_valid[0]  = link_valid;
  assign stage_parity[0] = link_parity;
  assign stage_rank[0]   = link_rank;
  assign stage_pt[0]     = link_pt;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s];
      end
    end

    pfl_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_parity[s+1] <= stage_parity[s];
      stage_rank[s+1]   <= stage_rank[s];
      stage_pt[s+1]     <= stage_pt[s];
    end
  end

  // update operation, in the cycle of its port-A read
  logic        upd_valid;
  logic [7:0]  upd_addr;
  logic [15:0] upd_pt;

  assign upd_valid = stage_valid[STAGES];
  assign upd_addr  = {stage_parity[STAGES], stage_rank[STAGES]};
  assign upd_pt    = stage_pt[STAGES];

  // ---------------------------------------------------------------------------
  // Touched flags
  // ---------------------------------------------------------------------------

  // One flag for each address {parity, rank}. An event start clears the
  // flags of its parity, and an update sets its address's flag as it
  // writes. A read takes the macro only behind a set flag, so a flag set
  // by an update one to three cycles back is not seen yet, and that sum is
  // forwarded.
  logic [255:0] touched;
  logic         add_valid;
  logic [7:0]   add_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (evt_start && evt_parity == i[7]) begin
          touched[i] <= 1'b0;
        end else if (add_valid && add_addr == i[7:0]) begin
          touched[i] <= 1'b1;
        end
      end
    end
  end

  // port A serves a link or a neutral read, never both in a cycle
  logic [7:0] a_addr;
  logic [7:0] port_a_addr;
  logic       port_a_touched;
  logic [7:0] b_addr;
  logic       upd_reads;
  logic       a_reads;
  logic       b_reads;

  assign a_addr         = {a_parity, a_rank};
  assign b_addr         = {b_parity, b_rank};
  assign port_a_addr    = upd_valid ? upd_addr : a_addr;
  assign port_a_touched = touched[port_a_addr];

  // The update three cycles back writes on the edge of this read, which
  // the macro leaves undefined. The read is dropped and that sum is
  // forwarded instead.
  logic port_a_written;

  assign port_a_written = add_valid & (add_addr == port_a_addr);

  assign upd_reads = upd_valid & port_a_touched & ~port_a_written;
  assign a_reads   = a_req & port_a_touched & ~port_a_written;
  assign b_reads   = b_req & touched[b_addr];

  // ---------------------------------------------------------------------------
  // Update pipeline: read, capture, add and write
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_touched;
  logic [7:0]  read_addr;
  logic [15:0] read_pt;

  logic        capture_valid;
  logic        capture_touched;
  logic [7:0]  capture_addr;
  logic [15:0] capture_pt;

  logic        add_touched;
  logic [15:0] add_pt;
  logic [2:0]  add_forward;

  // writes in flight, youngest first; the oldest is matched a cycle ahead
  logic [1:0]       written_valid;
  logic [1:0][7:0]  written_addr;
  logic [2:0][31:0] written_data;

  logic [31:0] a_data;
  logic [31:0] b_data;
  logic [31:0] base;
  logic [31:0] updated;
  logic [2:0]  forward_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      read_valid    <= upd_valid;
      capture_valid <= read_valid;
      add_valid     <= capture_valid;
    end
  end

  // Each stage loads only behind a valid operation, so a stage's fields are
  // used only with its valid bit.
  logic read_clk;
  logic capture_clk;
  logic add_clk;

  pfl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_touched <= upd_reads;
    read_addr    <= upd_addr;
    read_pt      <= upd_pt;
  end

  pfl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_touched <= read_touched;
    capture_addr    <= read_addr;
    capture_pt      <= read_pt;
  end

  pfl_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .test_mode (test_mode),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_touched <= capture_touched;
    add_addr    <= capture_addr;
    add_pt      <= capture_pt;
    add_forward <= forward_match;
  end

  // forwarding compare, one cycle ahead of the add
  assign forward_match[0] = add_valid & (add_addr == capture_addr);
  assign forward_match[1] = written_valid[0] & (written_addr[0] == capture_addr);
  assign forward_match[2] = written_valid[1] & (written_addr[1] == capture_addr);

  always_comb begin
    if (add_forward[0]) begin
      base = written_data[0];
    end else if (add_forward[1]) begin
      base = written_data[1];
    end else if (add_forward[2]) begin
      base = written_data[2];
    end else if (add_touched) begin
      base = a_data;
    end else begin
      base = '0;
    end
  end

  assign updated[23:0]  = base[23:0] + {8'd0, add_pt};
  assign updated[31:24] = base[31:24] + 8'd1;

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
    logic [7:0]  addr_in;
    logic [31:0] data_in;
    logic [31:0] data_q;

    if (place == 0) begin : g_first
      assign place_enable = add_valid;
      assign addr_in      = add_addr;
      assign data_in      = updated;
    end else begin : g_next
      assign place_enable = written_valid[place-1];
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
      logic [7:0] addr_q;

      always_ff @(posedge place_clk) begin
        addr_q <= addr_in;
      end

      assign written_addr[place] = addr_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Neutral read on port A
  // ---------------------------------------------------------------------------

  // Reads of the neutral pass's first three cycles meet the event's last
  // updates in flight and take their sums as an update does.
  logic       neu_read_valid;
  logic       neu_read_touched;
  logic [7:0] neu_read_addr;
  logic       neu_capture_valid;
  logic       neu_capture_touched;
  logic [7:0] neu_capture_addr;
  logic       neu_select_touched;
  logic [2:0] neu_select_forward;
  logic [2:0] neu_forward_match;
  logic [31:0] neu_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neu_read_valid    <= 1'b0;
      neu_capture_valid <= 1'b0;
    end else begin
      neu_read_valid    <= a_req;
      neu_capture_valid <= neu_read_valid;
    end
  end

  logic neu_read_clk;
  logic neu_capture_clk;
  logic neu_select_clk;

  pfl_clock_gate u_neu_read_gate (
    .clk       (clk),
    .enable    (a_req),
    .test_mode (test_mode),
    .gated_clk (neu_read_clk)
  );

  always_ff @(posedge neu_read_clk) begin
    neu_read_touched <= a_reads;
    neu_read_addr    <= a_addr;
  end

  pfl_clock_gate u_neu_capture_gate (
    .clk       (clk),
    .enable    (neu_read_valid),
    .test_mode (test_mode),
    .gated_clk (neu_capture_clk)
  );

  always_ff @(posedge neu_capture_clk) begin
    neu_capture_touched <= neu_read_touched;
    neu_capture_addr    <= neu_read_addr;
  end

  pfl_clock_gate u_neu_select_gate (
    .clk       (clk),
    .enable    (neu_capture_valid),
    .test_mode (test_mode),
    .gated_clk (neu_select_clk)
  );

  always_ff @(posedge neu_select_clk) begin
    neu_select_touched <= neu_capture_touched;
    neu_select_forward <= neu_forward_match;
  end

  assign neu_forward_match[0] = add_valid & (add_addr == neu_capture_addr);
  assign neu_forward_match[1] = written_valid[0] & (written_addr[0] == neu_capture_addr);
  assign neu_forward_match[2] = written_valid[1] & (written_addr[1] == neu_capture_addr);

  always_comb begin
    if (neu_select_forward[0]) begin
      neu_base = written_data[0];
    end else if (neu_select_forward[1]) begin
      neu_base = written_data[1];
    end else if (neu_select_forward[2]) begin
      neu_base = written_data[2];
    end else if (neu_select_touched) begin
      neu_base = a_data;
    end else begin
      neu_base = '0;
    end
  end

  assign a_sum   = neu_base[23:0];
  assign a_count = neu_base[31:24];

  // ---------------------------------------------------------------------------
  // Neutral read on port B
  // ---------------------------------------------------------------------------

  // Port B reads only after the event's last write, so nothing is in
  // flight for it.
  logic [2:0] b_touched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_touched <= '0;
    end else begin
      b_touched <= {b_touched[1:0], b_reads};
    end
  end

  assign b_sum   = b_touched[2] ? b_data[23:0] : 24'd0;
  assign b_count = b_touched[2] ? b_data[31:24] : 8'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [2:0] b_in_flight;

  assign b_in_flight[0] = add_valid & (add_addr == b_addr);
  assign b_in_flight[1] = written_valid[0] & (written_addr[0] == b_addr);
  assign b_in_flight[2] = written_valid[1] & (written_addr[1] == b_addr);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_port_a_once    : assert (!(upd_valid && a_req));
      a_port_b_once    : assert (!(add_valid && b_req));
      a_b_after_writes : assert (!(b_req && |b_in_flight));
      a_clear_quiet    : assert (!(evt_start && ((add_valid && add_addr[7] == evt_parity)
                                                 || (upd_valid && upd_addr[7] == evt_parity)
                                                 || (a_req && a_parity == evt_parity)
                                                 || (b_req && b_parity == evt_parity))));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  pfl_sram_2p u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_rd_req  (upd_reads | a_reads),
    .a_rd_addr (port_a_addr),
    .a_rd_data (a_data),
    .b_rd_req  (b_reads),
    .b_rd_addr (b_addr),
    .b_rd_data (b_data),
    .b_wr_req  (add_valid),
    .b_wr_addr (add_addr),
    .b_wr_data (updated),
    .test_cmd  (test_cmd),
    .test_fail (test_fail)
  );

endmodule
