// ===========================================================================
// pfl_sram_1p.sv : single-port SRAM with registered pins
// ===========================================================================

// A request in cycle c reaches the macro at the end of cycle c+1, and read
// data is captured at the macro pins at the end of cycle c+2 for use in
// cycle c+3. The macro's clock-to-output leaves no room for logic on either
// side. The input registers load only with a request and the read capture
// only in cycle c+2 of a read, each behind its own clock gate, so rdata
// holds the last read data until the next read.

module pfl_sram_1p #(
  parameter int WORDS = 256,
  parameter int ADDR  = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            req,
  input  logic            write,
  input  logic [ADDR-1:0] addr,
  input  logic [63:0]     wdata,
  output logic [63:0]     rdata
);

  // macro input registers
  logic            mem_enable;
  logic            mem_write;
  logic            mem_read;
  logic [ADDR-1:0] mem_addr;
  logic [63:0]     mem_din;
  logic [63:0]     mem_dout;
  logic            dout_valid;
  logic            in_clk;
  logic            capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      mem_enable <= req;
      mem_write  <= req & write;
      mem_read   <= req & ~write;
      dout_valid <= mem_read;
    end
  end

  pfl_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (req),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    mem_addr <= addr;
    mem_din  <= wdata;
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

  // macro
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
