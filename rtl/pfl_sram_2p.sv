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

module pfl_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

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
      a_no_read_at_write : assert (!(rd_req && wr_req && rd_addr == wr_addr));
      read_enable  <= rd_req;
      write_enable <= wr_req;
      dout_valid   <= read_enable;
    end
  end

  pfl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_req),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= rd_addr;
  end

  pfl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_req),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= wr_addr;
    write_data <= wr_data;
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
