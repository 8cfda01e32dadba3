// ===========================================================================
// pfl_sram_2p.sv : two-port SRAM with registered pins
// ===========================================================================

// A request in cycle c is sampled by the macro at the end of cycle c+1, and
// its read data is captured at the macro pins at the end of cycle c+2, for
// use in cycle c+3. Port A only reads. Port B reads or writes, one of them
// in a cycle, and its read data has the timing of port A. The macro has no
// conflict handling, so a read must never meet a write to its address on
// one edge. Input registers load only with a request and each read capture
// only in cycle c+2 of its read, each behind its own clock gate, so the
// read data holds until the next read of its port.
//
// The test collar registers the memory test command once more and feeds it
// ahead of the input registers. A test read reads both ports at one
// address, and a test write goes through port B. Its compare sits behind
// both read captures and covers every bit, as the function reads whole
// words on both ports.

module pfl_sram_2p
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        a_rd_req,
  input  logic [7:0]  a_rd_addr,
  output logic [31:0] a_rd_data,
  input  logic        b_rd_req,
  input  logic [7:0]  b_rd_addr,
  output logic [31:0] b_rd_data,
  input  logic        b_wr_req,
  input  logic [7:0]  b_wr_addr,
  input  logic [31:0] b_wr_data,
  input  mbist_cmd_t  test_cmd,
  output logic        test_fail
);

  // ---------------------------------------------------------------------------
  // Test collar: command
  // ---------------------------------------------------------------------------

  logic       collar_clk;
  logic       test_sel;
  logic       test_read;
  logic       test_write;
  logic [7:0] test_addr;
  logic       test_value;
  logic       test_board;
  logic       test_invert;

  pfl_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (test_cmd.run || test_sel),
    .test_mode (test_mode),
    .gated_clk (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_sel    <= 1'b0;
      test_read   <= 1'b0;
      test_write  <= 1'b0;
      test_addr   <= '0;
      test_value  <= 1'b0;
      test_board  <= 1'b0;
      test_invert <= 1'b0;
    end else begin
      test_sel    <= test_cmd.run;
      test_read   <= test_cmd.req && !test_cmd.write;
      test_write  <= test_cmd.req && test_cmd.write;
      test_addr   <= test_cmd.addr;
      test_value  <= test_cmd.value;
      test_board  <= test_cmd.board;
      test_invert <= test_cmd.invert;
    end
  end

  // background: solid, or alternating by bit and by address
  logic [31:0] test_word;

  for (genvar i = 0; i < 32; i++) begin : g_test_word
    assign test_word[i] = test_value ^ (test_board && (i % 2 == 1) != test_addr[0]);
  end

  // function and test never request in one cycle, so each request is an OR
  logic        any_a_rd_req;
  logic [7:0]  any_a_rd_addr;
  logic        any_b_rd_req;
  logic        any_b_wr_req;
  logic        any_b_req;
  logic [7:0]  any_b_addr;
  logic [31:0] any_b_wr_data;

  assign any_a_rd_req  = a_rd_req || test_read;
  assign any_a_rd_addr = test_sel ? test_addr : a_rd_addr;
  assign any_b_rd_req  = b_rd_req || test_read;
  assign any_b_wr_req  = b_wr_req || test_write;
  assign any_b_req     = any_b_rd_req || any_b_wr_req;
  assign any_b_wr_data = test_sel ? test_word : b_wr_data;

  always_comb begin
    if (test_sel) begin
      any_b_addr = test_addr;
    end else if (b_wr_req) begin
      any_b_addr = b_wr_addr;
    end else begin
      any_b_addr = b_rd_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------

  logic        a_enable;
  logic [7:0]  a_addr;
  logic        a_dout_valid;
  logic        b_enable;
  logic        b_read_enable;
  logic        b_write_enable;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic        b_dout_valid;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable       <= 1'b0;
      a_dout_valid   <= 1'b0;
      b_enable       <= 1'b0;
      b_read_enable  <= 1'b0;
      b_write_enable <= 1'b0;
      b_dout_valid   <= 1'b0;
    end else begin
      a_enable       <= any_a_rd_req;
      a_dout_valid   <= a_enable;
      b_enable       <= any_b_req;
      b_read_enable  <= any_b_rd_req;
      b_write_enable <= any_b_wr_req;
      b_dout_valid   <= b_read_enable;
    end
  end

  logic a_addr_clk;
  logic b_addr_clk;
  logic b_din_clk;

  pfl_clock_gate u_a_addr_gate (
    .clk       (clk),
    .enable    (any_a_rd_req),
    .test_mode (test_mode),
    .gated_clk (a_addr_clk)
  );

  always_ff @(posedge a_addr_clk) begin
    a_addr <= any_a_rd_addr;
  end

  pfl_clock_gate u_b_addr_gate (
    .clk       (clk),
    .enable    (any_b_req),
    .test_mode (test_mode),
    .gated_clk (b_addr_clk)
  );

  always_ff @(posedge b_addr_clk) begin
    b_addr <= any_b_addr;
  end

  pfl_clock_gate u_b_din_gate (
    .clk       (clk),
    .enable    (any_b_wr_req),
    .test_mode (test_mode),
    .gated_clk (b_din_clk)
  );

  always_ff @(posedge b_din_clk) begin
    b_din <= any_b_wr_data;
  end

  // ---------------------------------------------------------------------------
  // Read captures at the macro pins, in the cycle after the macro read
  // ---------------------------------------------------------------------------

  logic a_capture_clk;
  logic b_capture_clk;

  pfl_clock_gate u_a_capture_gate (
    .clk       (clk),
    .enable    (a_dout_valid),
    .test_mode (test_mode),
    .gated_clk (a_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_rd_data <= a_dout;
  end

  pfl_clock_gate u_b_capture_gate (
    .clk       (clk),
    .enable    (b_dout_valid),
    .test_mode (test_mode),
    .gated_clk (b_capture_clk)
  );

  always_ff @(posedge b_capture_clk) begin
    b_rd_data <= b_dout;
  end

  // ---------------------------------------------------------------------------
  // Test collar: compare
  // ---------------------------------------------------------------------------

  // expected word, three cycles behind the command as the read data is
  logic [2:0]  check_read;
  logic [2:0]  check_value;
  logic [2:0]  check_board;
  logic [2:0]  check_addr0;
  logic [7:0]  mismatch;
  logic [31:0] expected;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read  <= '0;
      check_value <= '0;
      check_board <= '0;
      check_addr0 <= '0;
    end else begin
      check_read  <= {check_read[1:0], test_read};
      check_value <= {check_value[1:0], test_value ^ test_invert};
      check_board <= {check_board[1:0], test_board};
      check_addr0 <= {check_addr0[1:0], test_addr[0]};
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_expected
    assign expected[i] = check_value[2] ^ (check_board[2] && (i % 2 == 1) != check_addr0[2]);
  end

  // compare in groups of eight bits of each port, then one sticky bit
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch  <= '0;
      test_fail <= 1'b0;
    end else if (!test_sel) begin
      mismatch  <= '0;
      test_fail <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        mismatch[g]     <= check_read[2] && |(a_rd_data[8*g +: 8] ^ expected[8*g +: 8]);
        mismatch[4 + g] <= check_read[2] && |(b_rd_data[8*g +: 8] ^ expected[8*g +: 8]);
      end
      test_fail <= test_fail || |mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_read_at_write : assert (!(any_a_rd_req && any_b_wr_req && any_a_rd_addr == any_b_addr));
      a_port_b_once      : assert (!(b_rd_req && b_wr_req));
      a_test_alone       : assert (!(test_sel && (a_rd_req || b_rd_req || b_wr_req)));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_enable),
    .A_ADDR      (a_addr),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({8{1'b0}}),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

endmodule
