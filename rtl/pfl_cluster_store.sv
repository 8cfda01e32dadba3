// ===========================================================================
// pfl_cluster_store.sv : cluster SRAMs, ping-pong by event parity
// ===========================================================================

module pfl_cluster_store
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             wr_parity,
  input  logic [3:0]       wr_req,
  input  logic [3:0][5:0]  wr_addr,
  input  logic [3:0][63:0] wr_data,
  input  logic             rd_parity,
  input  logic [3:0]       rd_req,
  input  logic [3:0][5:0]  rd_addr,
  output logic [3:0][37:0] rd_item,
  input  mbist_cmd_t       test_cmd,
  output logic [7:0]       test_fail
);

  // SRAM {parity, bin[0], slot[0]}, address {bin[3:1], slot[3:1]}
  logic [1:0][3:0][63:0] data;

  // An event's neutral pass reads its own bank, while only the other bank
  // is written.
  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar h = 0; h < 4; h++) begin : g_bank
      logic write;
      logic read;

      assign write = wr_req[h] && wr_parity == p[0];
      assign read  = rd_req[h] && rd_parity == p[0];

      pfl_sram_1p #(
        .WORDS     (64),
        .ADDR      (6),
        .READ_BITS (CLU_READ_BITS)
      ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (write || read),
        .write     (write),
        .addr      (write ? wr_addr[h] : rd_addr[h]),
        .wdata     (wr_data[h]),
        .rdata     (data[p][h]),
        .test_cmd  (test_cmd),
        .test_fail (test_fail[4*p+h])
      );

      one_access : assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, three cycles after the read
  // ---------------------------------------------------------------------------

  logic [2:0] rd_parity_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_parity_delay <= '0;
    end else begin
      rd_parity_delay <= {rd_parity_delay[1:0], rd_parity};
    end
  end

  // the neutral pass keeps et, eta and phi
  for (genvar h = 0; h < 4; h++) begin : g_item
    assign rd_item[h] = data[rd_parity_delay[2]][h][37:0];
  end

endmodule
