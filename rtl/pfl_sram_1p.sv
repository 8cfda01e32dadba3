// ===========================================================================
// pfl_sram_1p.sv : single-port SRAM with registered pins and test collar
// ===========================================================================

// A request in cycle c reaches the macro at the end of cycle c+1, and read
// data is captured at the macro pins at the end of cycle c+2 for use in
// cycle c+3. The macro's clock-to-output leaves no room for logic on either
// side. The input registers load only with a request and the read capture
// only in cycle c+2 of a read, each behind its own clock gate, so rdata
// holds the last read data until the next read.
//
// The test collar registers the memory test command once more and feeds it
// ahead of the input registers. Its compare sits behind the read capture
// and covers only the bits in READ_BITS, which the function reads, so that
// no capture flop is added on the macro outputs.

module pfl_sram_1p
  import pfl_pkg::*;
#(
  parameter int          WORDS     = 256,
  parameter int          ADDR      = 8,
  parameter logic [63:0] READ_BITS = '1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            req,
  input  logic            write,
  input  logic [ADDR-1:0] addr,
  input  logic [63:0]     wdata,
  output logic [63:0]     rdata,
  input  mbist_cmd_t      test_cmd,
  output logic            test_fail
);

  // ---------------------------------------------------------------------------
  // Test collar: command
  // ---------------------------------------------------------------------------

  logic            collar_clk;
  logic            test_sel;
  logic            test_req;
  logic            test_write;
  logic [ADDR-1:0] test_addr;
  logic            test_value;
  logic            test_board;
  logic            test_invert;
  logic            in_range;

  // a 64-word macro does nothing for the upper addresses of a run
  assign in_range = (test_cmd.addr >> ADDR) == 8'd0;

  pfl_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (test_cmd.run || test_sel),
    .test_mode (test_mode),
    .gated_clk (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_sel     <= 1'b0;
      test_req     <= 1'b0;
      test_write   <= 1'b0;
      test_addr    <= '0;
      test_value   <= 1'b0;
      test_board <= 1'b0;
      test_invert  <= 1'b0;
    end else begin
      test_sel     <= test_cmd.run;
      test_req     <= test_cmd.req && in_range;
      test_write   <= test_cmd.write;
      test_addr    <= test_cmd.addr[ADDR-1:0];
      test_value   <= test_cmd.value;
      test_board <= test_cmd.board;
      test_invert  <= test_cmd.invert;
    end
  end

  // background: solid, or alternating by bit and by address
  logic [63:0] test_word;

  for (genvar i = 0; i < 64; i++) begin : g_test_word
    assign test_word[i] = test_value ^ (test_board && (i % 2 == 1) != test_addr[0]);
  end

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------

  logic            any_req;
  logic            any_write;
  logic [ADDR-1:0] any_addr;
  logic [63:0]     any_wdata;
  logic            mem_enable;
  logic            mem_write;
  logic            mem_read;
  logic [ADDR-1:0] mem_addr;
  logic [63:0]     mem_din;
  logic [63:0]     mem_dout;
  logic            dout_valid;
  logic            in_clk;
  logic            capture_clk;

  // function and test never request in one cycle, so the request is an OR
  assign any_req   = req || test_req;
  assign any_write = test_sel ? test_write : write;
  assign any_addr  = test_sel ? test_addr : addr;
  assign any_wdata = test_sel ? test_word : wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      mem_enable <= any_req;
      mem_write  <= any_req & any_write;
      mem_read   <= any_req & ~any_write;
      dout_valid <= mem_read;
    end
  end

  pfl_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (any_req),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    mem_addr <= any_addr;
    mem_din  <= any_wdata;
  end

  // read capture at the macro pins, in the cycle after the macro read
  pfl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (dout_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= mem_dout;
  end

  // ---------------------------------------------------------------------------
  // Test collar: compare
  // ---------------------------------------------------------------------------

  // expected word, three cycles behind the command as the read data is
  logic [2:0] check_read;
  logic [2:0] check_value;
  logic [2:0] check_board;
  logic [2:0] check_addr0;
  logic [7:0] mismatch;
  logic [63:0] expected;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read    <= '0;
      check_value   <= '0;
      check_board <= '0;
      check_addr0   <= '0;
    end else begin
      check_read    <= {check_read[1:0], test_req && !test_write};
      check_value   <= {check_value[1:0], test_value ^ test_invert};
      check_board <= {check_board[1:0], test_board};
      check_addr0   <= {check_addr0[1:0], test_addr[0]};
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_expected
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
      for (int g = 0; g < 8; g++) begin
        mismatch[g] <= check_read[2] && |((rdata[8*g +: 8] ^ expected[8*g +: 8]) & READ_BITS[8*g +: 8]);
      end
      test_fail <= test_fail || |mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  if (WORDS == 256) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (mem_enable),
      .A_WEN       (mem_write),
      .A_REN       (mem_read),
      .A_ADDR      (mem_addr),
      .A_DIN       (mem_din),
      .A_DLY       (1'b1),
      .A_DOUT      (mem_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR{1'b0}}),
      .A_BIST_DIN  ({64{1'b0}}),
      .A_BIST_BM   ({64{1'b0}})
    );
  end else begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (mem_enable),
      .A_WEN       (mem_write),
      .A_REN       (mem_read),
      .A_ADDR      (mem_addr),
      .A_DIN       (mem_din),
      .A_DLY       (1'b1),
      .A_DOUT      (mem_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR{1'b0}}),
      .A_BIST_DIN  ({64{1'b0}}),
      .A_BIST_BM   ({64{1'b0}})
    );
  end

endmodule
