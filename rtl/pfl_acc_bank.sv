// ===========================================================================
// pfl_acc_bank.sv : accumulator bank with forwarding
// ===========================================================================

module pfl_acc_bank
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        evt_start,
  input  logic        evt_parity,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic [16:0] op_pt,
  input  logic [1:0]  op_count,
  output logic        rd_valid,
  output logic [23:0] rd_sum,
  output logic [7:0]  rd_count,
  input  mbist_cmd_t  test_cmd,
  output logic        test_fail
);

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_write;
  logic [7:0]  read_addr;
  logic [16:0] read_pt;
  logic [1:0]  read_count;

  logic        capture_valid;
  logic        capture_write;
  logic [7:0]  capture_addr;
  logic [16:0] capture_pt;
  logic [1:0]  capture_count;
  logic        capture_touched;

  logic        add_valid;
  logic        add_write;
  logic [7:0]  add_addr;
  logic [16:0] add_pt;
  logic [1:0]  add_count;
  logic        add_touched;
  logic [2:0]  add_forward;

  // writes in flight, youngest first; the oldest is matched a cycle ahead
  logic [1:0]       written_valid;
  logic [1:0][7:0]  written_addr;
  logic [2:0][31:0] written_data;

  logic [31:0] mem_data;
  logic [31:0] base;
  logic [31:0] updated;
  logic        read_suppress;
  logic [2:0]  forward_match;

  // touched flag per entry, {parity, bin} by slot[3:1]
  logic [31:0][5:0] touched;
  logic [7:0]       touched_row;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // The update three operations back writes on the edge of this read. The
  // read is dropped, because the macro leaves it undefined, and the sum is
  // forwarded instead.
  assign read_suppress = add_valid & add_write & (add_addr == op_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      a_slot_in_range   : assert (!op_valid || op_addr[2:0] < 3'd6);
      a_clear_when_idle : assert (!(evt_start && add_valid && add_write && add_addr[7] == evt_parity));
      read_valid    <= op_valid;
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
    .enable    (op_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_write <= op_write;
    read_addr  <= op_addr;
    read_pt    <= op_pt;
    read_count <= op_count;
  end

  pfl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_write   <= read_write;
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
    add_write   <= capture_write;
    add_addr    <= capture_addr;
    add_pt      <= capture_pt;
    add_count   <= capture_count;
    add_touched <= capture_touched;
    add_forward <= forward_match;
  end

  assign touched_row = {2'b00, touched[read_addr[7:3]]};

  // ---------------------------------------------------------------------------
  // Forwarding compare, one cycle ahead of the add
  // ---------------------------------------------------------------------------

  assign forward_match[0] = add_valid & add_write & (add_addr == capture_addr);
  assign forward_match[1] = written_valid[0] & (written_addr[0] == capture_addr);
  assign forward_match[2] = written_valid[1] & (written_addr[1] == capture_addr);

  // ---------------------------------------------------------------------------
  // Forward and add
  // ---------------------------------------------------------------------------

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

  assign rd_valid = add_valid & ~add_write;
  assign rd_sum   = base[23:0];
  assign rd_count = base[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {written_valid[0], add_valid & add_write};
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
      assign place_enable = add_valid & add_write;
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
  // Touched flags
  // ---------------------------------------------------------------------------

  // Only the starting event's parity is cleared, because the older event
  // still reads its sums for neutrals.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int row = 0; row < 32; row++) begin
        for (int slot = 0; slot < 6; slot++) begin
          if (evt_start && row[4] == evt_parity) begin
            touched[row][slot] <= 1'b0;
          end else if (add_valid && add_write && add_addr[7:3] == row[4:0] && add_addr[2:0] == slot[2:0]) begin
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
    .rd_req    (op_valid & ~read_suppress),
    .rd_addr   (op_addr),
    .rd_data   (mem_data),
    .wr_req    (add_valid & add_write),
    .wr_addr   (add_addr),
    .wr_data   (updated),
    .test_cmd  (test_cmd),
    .test_fail (test_fail)
  );

endmodule
