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
  input  logic [5:0]       rd_addr,
  output logic [3:0][21:0] rd_position,
  input  logic [1:0]       pass_read,
  input  logic             pass_read_parity,
  input  logic [1:0][3:0]  pass_read_bin,
  input  logic [1:0][3:0]  pass_read_slot,
  output logic [1:0][63:0] pass_item,
  input  mbist_cmd_t       test_cmd,
  output logic [7:0]       test_fail
);

  // SRAM {parity, bin[0], slot[0]}, address {bin[3:1], slot[3:1]}
  logic [1:0][3:0][63:0] data;

  // The pass read is a second request source of the same SRAMs. The pass
  // of an event runs while its own loader still reads, so the pass holds
  // back any grant whose read would meet a loader read on one SRAM.
  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar h = 0; h < 4; h++) begin : g_bank
      localparam int BANK = h % 2;

      logic       write;
      logic       load;
      logic       pass;
      logic [5:0] addr;

      assign write = wr_req[h] && wr_parity == p[0];
      assign load  = rd_req[h] && rd_parity == p[0];
      assign pass  = pass_read[BANK]
                  && pass_read_parity == p[0]
                  && pass_read_bin[BANK][0] == h[1];

      always_comb begin
        if (write) begin
          addr = wr_addr[h];
        end else if (pass) begin
          addr = {pass_read_bin[BANK][3:1], pass_read_slot[BANK][3:1]};
        end else begin
          addr = rd_addr;
        end
      end

      pfl_sram_1p #(
        .WORDS     (64),
        .ADDR      (6),
        .READ_BITS (CLU_READ_BITS)
      ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (write || load || pass),
        .write     (write),
        .addr      (addr),
        .wdata     (wr_data[h]),
        .rdata     (data[p][h]),
        .test_cmd  (test_cmd),
        .test_fail (test_fail[4*p+h])
      );

      one_access : assert property (@(posedge clk) !(write && (load || pass)));
      load_pass_apart : assert property (@(posedge clk) !(load && pass));
    end
  end

  // ---------------------------------------------------------------------------
  // Loader read data
  // ---------------------------------------------------------------------------

  logic [2:0] rd_parity_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_parity_delay <= '0;
    end else begin
      rd_parity_delay <= {rd_parity_delay[1:0], rd_parity};
    end
  end

  // The window keeps {phi, eta} only. A bank not read in a load cycle
  // shows its last read data, which the window holds as an empty slot.
  for (genvar h = 0; h < 4; h++) begin : g_position
    assign rd_position[h] = data[rd_parity_delay[2]][h][PHI_LSB+10:ETA_LSB];
  end

  // ---------------------------------------------------------------------------
  // Pass read data, three cycles after the read
  // ---------------------------------------------------------------------------

  logic [2:0]      pass_parity_delay;
  logic [1:0][2:0] pass_half_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_parity_delay <= '0;
      pass_half_delay   <= '0;
    end else begin
      pass_parity_delay <= {pass_parity_delay[1:0], pass_read_parity};
      for (int bank = 0; bank < 2; bank++) begin
        pass_half_delay[bank] <= {pass_half_delay[bank][1:0], pass_read_bin[bank][0]};
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_pass
    assign pass_item[bank] = data[pass_parity_delay[2]][{pass_half_delay[bank][2], bank[0]}];
  end

  // a pass read names the bank it serves
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    pass_slot_bank : assert property (@(posedge clk)
      pass_read[bank] |-> pass_read_slot[bank][0] == bank[0]);
  end

endmodule
