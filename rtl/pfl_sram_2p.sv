// ===========================================================================
// pfl_sram_2p.sv : two-port SRAM with registered pins
// ===========================================================================

// A request in cycle c is sampled by the macro at the end of cycle c+1, and
// its read data is captured at the macro pins at the end of cycle c+2, for
// use in cycle c+3. Port A only reads and port B only writes. The macro has
// no conflict handling, so a read must never meet a write to its address on
// one edge. Each port's input registers load only with its request and the
// read capture only in cycle c+2 of a read, each behind its own clock gate,
// so rd_data holds the last read data until the next read.
//
// The test collar registers the memory test command once more and feeds it
// ahead of the input registers, reads on port A and writes on port B. Its
// compare sits behind the read capture and covers every bit, as the
// function reads the whole word.

module pfl_sram_2p
  import pfl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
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
      test_sel     <= 1'b0;
      test_read    <= 1'b0;
      test_write   <= 1'b0;
      test_addr    <= '0;
      test_value   <= 1'b0;
      test_board <= 1'b0;
      test_invert  <= 1'b0;
    end else begin
      test_sel     <= test_cmd.run;
      test_read    <= test_cmd.req && !test_cmd.write;
      test_write   <= test_cmd.req && test_cmd.write;
      test_addr    <= test_cmd.addr;
      test_value   <= test_cmd.value;
      test_board <= test_cmd.board;
      test_invert  <= test_cmd.invert;
    end
  end

  // background: solid, or alternating by bit and by address
  logic [31:0] test_word;

  for (genvar i = 0; i < 32; i++) begin : g_test_word
    assign test_word[i] = test_value ^ (test_board && (i % 2 == 1) != test_addr[0]);
  end

  // function and test never request in one cycle, so each request is an OR
  logic        any_rd_req;
  logic [7:0]  any_rd_addr;
  logic        any_wr_req;
  logic [7:0]  any_wr_addr;
  logic [31:0] any_wr_data;

  assign any_rd_req  = rd_req || test_read;
  assign any_rd_addr = test_sel ? test_addr : rd_addr;
  assign any_wr_req  = wr_req || test_write;
  assign any_wr_addr = test_sel ? test_addr : wr_addr;
  assign any_wr_data = test_sel ? test_word : wr_data;

  // macro input registers
  logic        read_enable;
  logic [7:0]  read_addr;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] read_dout;
  logic        dout_valid;
  logic        read_clk;
  logic        write_clk;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
      dout_valid   <= 1'b0;
    end else begin
      a_no_read_at_write : assert (!(any_rd_req && any_wr_req && any_rd_addr == any_wr_addr));
      read_enable  <= any_rd_req;
      write_enable <= any_wr_req;
      dout_valid   <= read_enable;
    end
  end

  pfl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (any_rd_req),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= any_rd_addr;
  end

  pfl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (any_wr_req),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= any_wr_addr;
    write_data <= any_wr_data;
  end

  // read capture at the macro pins, in the cycle after the macro read
  pfl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (dout_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= read_dout;
  end

  // ---------------------------------------------------------------------------
  // Test collar: compare
  // ---------------------------------------------------------------------------

  // expected word, three cycles behind the command as the read data is
  logic [2:0]  check_read;
  logic [2:0]  check_value;
  logic [2:0]  check_board;
  logic [2:0]  check_addr0;
  logic [3:0]  mismatch;
  logic [31:0] expected;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read    <= '0;
      check_value   <= '0;
      check_board <= '0;
      check_addr0   <= '0;
    end else begin
      check_read    <= {check_read[1:0], test_read};
      check_value   <= {check_value[1:0], test_value ^ test_invert};
      check_board <= {check_board[1:0], test_board};
      check_addr0   <= {check_addr0[1:0], test_addr[0]};
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_expected
    assign expected[i] = check_value[2] ^ (check_board[2] && (i % 2 == 1) != check_addr0[2]);
  end

  // compare in groups of eight bits, then one sticky bit
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch  <= '0;
      test_fail <= 1'b0;
    end else if (!test_sel) begin
      mismatch  <= '0;
      test_fail <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        mismatch[g] <= check_read[2] && |(rd_data[8*g +: 8] ^ expected[8*g +: 8]);
      end
      test_fail <= test_fail || |mismatch;
    end
  end

  // macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_dout),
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
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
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
