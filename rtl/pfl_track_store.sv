// ===========================================================================
// pfl_track_store.sv : track SRAMs, ping-pong by event parity
// ===========================================================================

module pfl_track_store
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             wr_parity,
  input  logic [1:0]       wr_req,
  input  logic [1:0][5:0]  wr_addr,
  input  logic [1:0][63:0] wr_data,
  input  logic             rd_parity,
  input  logic [1:0]       rd_req,
  input  logic [5:0]       rd_addr,
  output logic [1:0][63:0] rd_data,
  input  mbist_cmd_t       test_cmd,
  output logic [3:0]       test_fail
);

  // SRAM {parity, index[0]}, address index[6:1]
  logic [1:0][1:0][63:0] data;
  logic [2:0]            rd_parity_delay;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write;
      logic read;

      assign write = wr_req[h] && wr_parity == p[0];
      assign read  = rd_req[h] && rd_parity == p[0];

      pfl_sram_1p #(
        .WORDS     (256),
        .ADDR      (8),
        .READ_BITS (TRK_READ_BITS)
      ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (write || read),
        .write     (write),
        .addr      ({2'b00, write ? wr_addr[h] : rd_addr}),
        .wdata     (wr_data[h]),
        .rdata     (data[p][h]),
        .test_cmd  (test_cmd),
        .test_fail (test_fail[2*p+h])
      );

      one_access : assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
    end
  end

  // read data of the parity read three cycles ago; a half not read then
  // holds older data, and its lane is not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_parity_delay <= '0;
    end else begin
      rd_parity_delay <= {rd_parity_delay[1:0], rd_parity};
    end
  end

  assign rd_data = data[rd_parity_delay[2]];

endmodule
