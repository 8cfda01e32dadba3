// ===========================================================================
// pfl_window.sv : cluster window array and lane window picks
// ===========================================================================

module pfl_window
  import pfl_pkg::*;
(
  input  logic                              clk,
  input  logic                              test_mode,
  input  logic [1:0]                        wr_valid,
  input  logic [1:0][3:0]                   wr_bin,
  input  logic [1:0][3:0]                   wr_slot,
  input  logic [1:0][21:0]                  wr_position,
  input  logic [1:0]                        next_valid,
  input  logic [1:0][3:0]                   next_bin,
  input  logic                              pick_parity,
  input  logic [1:0][BINS-1:0][3:0]         clu_final,
  output logic [1:0][WINDOW-1:0]            win_valid,
  output logic [1:0][WINDOW-1:0][10:0]      win_eta,
  output logic [1:0][WINDOW-1:0][10:0]      win_phi
);

  // Window part m holds the bin of b-1, b and b+1 that equals m modulo 3,
  // so each part picks from 6 bins, not 16. The lane orders the parts by
  // bin again when it breaks ties.
  localparam int PARTS    = 3;
  localparam int REPLICAS = 3;

  // ---------------------------------------------------------------------------
  // Array, one clock gate per entry
  // ---------------------------------------------------------------------------

  logic [1:0][BINS-1:0]      write_bin;
  logic [1:0][CLU_SLOTS-1:0] write_slot;

  for (genvar w = 0; w < 2; w++) begin : g_port
    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign write_bin[w][b] = wr_valid[w] && wr_bin[w] == 4'(b);
    end
    for (genvar s = 0; s < CLU_SLOTS; s++) begin : g_slot
      assign write_slot[w][s] = wr_slot[w] == 4'(s);
    end
  end

  logic [BINS-1:0][CLU_SLOTS-1:0][21:0] entry;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    for (genvar s = 0; s < CLU_SLOTS; s++) begin : g_slot
      logic        hit_low;
      logic        hit_high;
      logic        entry_clk;
      logic [21:0] position;

      assign hit_low  = write_bin[0][b] && write_slot[0][s];
      assign hit_high = write_bin[1][b] && write_slot[1][s];

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (hit_low || hit_high),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        position <= hit_high ? wr_position[1] : wr_position[0];
      end

      assign entry[b][s] = position;
    end
  end

  one_write : assert property (@(posedge clk)
    !(wr_valid[0] && wr_valid[1] && wr_bin[0] == wr_bin[1] && wr_slot[0] == wr_slot[1]));

  // ---------------------------------------------------------------------------
  // Pick selects, decoded one cycle ahead
  // ---------------------------------------------------------------------------

  // select[l][r][j] is set when bin j lies in lane l's window. Each copy r
  // drives the slots 4r to 4r + 3 only, to keep the fan-out of a select
  // flop near 90 loads.
  logic [1:0][REPLICAS-1:0][BINS-1:0] select;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < REPLICAS; r++) begin
        for (int j = 0; j < BINS; j++) begin
          select[l][r][j] <= next_valid[l]
                          && 5'(j) + 5'd1 >= {1'b0, next_bin[l]}
                          && 5'(j) <= {1'b0, next_bin[l]} + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Picks, an AND-OR of the selects
  // ---------------------------------------------------------------------------

  // slot s of bin j is valid when s < c_j of the picked event
  logic [BINS-1:0][3:0]           count;
  logic [BINS-1:0][CLU_SLOTS-1:0] held;

  assign count = clu_final[pick_parity];

  for (genvar j = 0; j < BINS; j++) begin : g_held
    for (genvar s = 0; s < CLU_SLOTS; s++) begin : g_slot
      assign held[j][s] = count[j] > 4'(s);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar m = 0; m < PARTS; m++) begin : g_part
      for (genvar s = 0; s < CLU_SLOTS; s++) begin : g_slot
        logic [22:0] picked;

        always_comb begin
          picked = '0;
          for (int j = m; j < BINS; j += PARTS) begin
            picked = picked | ({23{select[l][s/4][j]}} & {held[j][s], entry[j][s]});
          end
        end

        assign win_valid[l][CLU_SLOTS*m+s] = picked[22];
        assign win_phi[l][CLU_SLOTS*m+s]   = picked[21:11];
        assign win_eta[l][CLU_SLOTS*m+s]   = picked[10:0];
      end
    end
  end

endmodule
